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

# Each spare flop joins the ungated leaf whose driver is nearest, so that
# its branch is short. Joined to the leaf of the nearest sink, as in trial
# base b8, a spare could hang at the far end of a leaf whose driver stood
# hundreds of um away, and 37 clock pins broke the slew limit at tt. A leaf
# that already took a spare counts spare_leaf_penalty um farther for each.
set spare_leaf_penalty [expr {round(25.0 * [$block getDbUnitsPerMicron])}]
foreach port {core_clk ring_clk} {
    set leaf_drivers($port) {}
    foreach net [lsort -unique [lmap sink [ungated_leaf_sinks $port] { lindex $sink 0 }]] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set box [[$iterm getInst] getBBox]
                lappend leaf_drivers($port) [list $net [$box xCenter] [$box yCenter]]
            }
        }
    }
}
set joined [dict create]
set farthest 0
foreach entry $spare_flops {
    lassign $entry inst port
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set best ""
    set best_cost 0
    foreach leaf $leaf_drivers($port) {
        lassign $leaf net driver_x driver_y
        set cost [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {[dict exists $joined $net]} { incr cost [expr {$spare_leaf_penalty * [dict get $joined $net]}] }
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} { error "no ungated leaf of $port for [$inst getName]" }
    [$inst findITerm CLK] connect $best
    dict incr joined $best
    set farthest [expr {max($farthest, $best_cost)}]
}
puts [format "clock tree: %d spare flops joined %d ungated leaves, the farthest %.1f um from its driver" \
    [llength $spare_flops] [dict size $joined] [expr {double($farthest) / [$block getDbUnitsPerMicron]}]]

# The port budgets count from the mean clock arrival at the registers, so
# the SDC is read again once the tree stands.
set ::clock_tree_built 1
read_sdc $sdc_file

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
