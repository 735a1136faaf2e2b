# Clock tree, then setup and hold repair on propagated clocks

set start_db 3_5_place_detail.odb
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]

# Spare flops join an ungated leaf of their clock once the tree stands. As
# sinks of the builder they deepened the core_clk trunk by two to three
# levels and made it 0.4 to 0.6 ns later, wherever they stood.
set spare_flops {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![regexp {__sdf} [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set port [lindex [[$clock_pin getNet] getBTerms] 0]
    if {$port eq ""} { error "spare flop [$inst getName] is not on a clock port" }
    lappend spare_flops [list $inst [$port getName]]
    $clock_pin disconnect
}

estimate_parasitics -placement
# CLOCK_TREE_BUILDER of the make call picks the builder for a trial
if {[info exists ::env(CLOCK_TREE_BUILDER)]} { set clock_tree_builder $::env(CLOCK_TREE_BUILDER) }
if {$clock_tree_builder eq "gated"} {
    source [file dirname [info script]]/clock_tree.tcl
} else {
    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
        {*}[tool_options clock_tree_synthesis]
}

# ungated leaves: nets below each clock port, through buffers alone, that
# clock flops
proc ungated_leaf_sinks {port} {
    set sinks {}
    set nets [list [[$::block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {[regexp {__sdf} [$master getName]]} {
                    lappend sinks [list $net $iterm]
                } elseif {[regexp {__clkbuf_|__buf_|__clkinv_|__inv_} [$master getName]]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
        }
        set nets $next
    }
    return $sinks
}

# Each spare flop joins an ungated leaf of its clock. A spare within
# spare_leaf_reach of an ungated leaf's driver joins the leaf whose driver
# is nearest, 25 um farther for each spare that leaf took already: joined
# to the leaf of the nearest sink instead (trial base b8), spares hung at
# the far ends of leaves and 37 clock pins broke the slew limit at tt. The
# spares farther out, which stand among their logic, are grouped within
# spare_group_reach of each other, and each group gets a leaf of its own: a
# driver of the kind of the nearest ungated leaf driver, at the group's
# centre, fed from the net that feeds that leaf driver, so that the new
# leaf stands at the leaves' level of the tree and comes about as late as
# they do. Joined to the nearest leaf at any distance (trial base b15),
# spares up to 340 um from the driver broke the slew limit at tt on 111
# pins.
set dbu [$block getDbUnitsPerMicron]
set spare_leaf_penalty [expr {round(25.0 * $dbu)}]
set leaf_reach [expr {round($spare_leaf_reach * $dbu)}]
set group_reach [expr {round($spare_group_reach * $dbu)}]
foreach port {core_clk ring_clk} {
    set leaf_drivers($port) {}
    foreach net [lsort -unique [lmap sink [ungated_leaf_sinks $port] { lindex $sink 0 }]] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set parent ""
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set parent [$input getNet] }
            }
            set box [$driver getBBox]
            lappend leaf_drivers($port) [list $net [$box xCenter] [$box yCenter] $parent [$driver getMaster]]
        }
    }
}
proc nearest_leaf {port x y {penalties {}}} {
    set best ""
    set best_cost 0
    foreach leaf $::leaf_drivers($port) {
        lassign $leaf net driver_x driver_y
        set cost [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {[dict exists $penalties $net]} { incr cost [dict get $penalties $net] }
        if {$best eq "" || $cost < $best_cost} {
            set best $leaf
            set best_cost $cost
        }
    }
    if {$best eq ""} { error "no ungated leaf of $port" }
    list $best $best_cost
}

set joined [dict create]
set penalties [dict create]
set far {}
foreach entry $spare_flops {
    lassign $entry inst port
    set box [$inst getBBox]
    lassign [nearest_leaf $port [$box xCenter] [$box yCenter] $penalties] leaf cost
    if {$cost > $leaf_reach} {
        lappend far $entry
        continue
    }
    set net [lindex $leaf 0]
    [$inst findITerm CLK] connect $net
    dict incr joined $net
    dict incr penalties $net $spare_leaf_penalty
}

# groups of the far spares, each on a leaf of its own
set groups 0
set grouped [dict create]
set own_leaves {}
foreach entry $far {
    lassign $entry seed port
    if {[dict exists $grouped [$seed getName]]} continue
    set seed_box [$seed getBBox]
    set members {}
    foreach other $far {
        lassign $other inst other_port
        if {$other_port ne $port || [dict exists $grouped [$inst getName]]} continue
        set box [$inst getBBox]
        if {abs([$box xCenter] - [$seed_box xCenter]) + abs([$box yCenter] - [$seed_box yCenter]) > $group_reach} continue
        lappend members $inst
        dict set grouped [$inst getName] 1
    }
    set x 0
    set y 0
    foreach inst $members {
        set box [$inst getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    lassign [nearest_leaf $port $x $y] leaf cost
    lassign $leaf leaf_net leaf_x leaf_y parent master
    if {$parent eq ""} { error "the leaf driver of [$leaf_net getName] has no input net" }
    set name clkspare_${port}_$groups
    set driver [odb::dbInst_create $block $master $name]
    $driver setLocation [expr {$x - [$master getWidth] / 2}] $y
    $driver setPlacementStatus PLACED
    # a net of its own name: a Verilog netlist cannot give a net and a cell
    # one name, and sign-off read these leaves as open where they shared it
    set net [odb::dbNet_create $block clkspare_net_${port}_$groups]
    $net setSigType CLOCK
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $parent }
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    foreach inst $members { [$inst findITerm CLK] connect $net }
    lappend own_leaves $driver
    foreach iterm [$parent getITerms] {
        if {[regexp {__clkbuf_} [[[$iterm getInst] getMaster] getName]]} { lappend own_leaves [$iterm getInst] }
    }
    incr groups
}
global_connect
puts [format "clock tree: %d spare flops joined %d ungated leaves, %d more in %d leaves of their own" \
    [expr {[llength $spare_flops] - [llength $far]}] [dict size $joined] [llength $far] $groups]

# The port budgets count from the mean clock arrival at the registers, so
# the SDC is read again once the tree stands.
set ::clock_tree_built 1
read_sdc $sdc_file

# The own leaves, the drivers of the nets that feed them and the other
# leaves on those nets are sized up until their loads see the builder's
# sink slew. On base b22 a leaf of 19 ring_clk spares on a clkbuf_4 read
# 215 ps at tt, against sign-off's 150 ps, and the leaves beside own leaves
# read up to 166 ps.
set own_leaves [lsort -unique $own_leaves]
foreach pass {1 2} {
    estimate_parasitics -placement
    set sized 0
    foreach inst $own_leaves {
        set worst 0.0
        set net [[$inst findITerm X] getNet]
        foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
            if {[get_property $pin direction] ne "input"} continue
            set slew [get_property $pin slew_max_rise]
            if {$slew > $worst} { set worst $slew }
        }
        set index [lsearch -exact $clock_buffers [[$inst getMaster] getName]]
        if {$worst <= $clock_sink_slew || $index < 0 || $index == [llength $clock_buffers] - 1} continue
        replace_cell [$inst getName] [lindex $clock_buffers [expr {$index + 1}]]
        incr sized
    }
    puts "own leaves, sizing pass $pass: $sized drivers sized up"
    if {!$sized} break
}

estimate_parasitics -placement
repair_clock_nets
repair_limits
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_stage 4_1_cts

# reports
set report_dir $build_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -corner $slow_corner > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner $fast_corner > $report_dir/cts_hold.rpt
report_wns -max > $report_dir/cts_summary.rpt
report_tns -max >> $report_dir/cts_summary.rpt
report_worst_slack -min >> $report_dir/cts_summary.rpt
