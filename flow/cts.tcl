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

foreach port {core_clk ring_clk} { set leaf_sinks($port) [ungated_leaf_sinks $port] }
foreach entry $spare_flops {
    lassign $entry inst port
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set best ""
    set best_distance 0
    foreach sink $leaf_sinks($port) {
        lassign $sink net iterm
        set sink_box [[$iterm getInst] getBBox]
        set distance [expr {abs([$sink_box xCenter] - $x) + abs([$sink_box yCenter] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no ungated leaf of $port for [$inst getName]" }
    [$inst findITerm CLK] connect $best
}
puts "clock tree: [llength $spare_flops] spare flops joined ungated leaves"

# The port budgets count from the mean clock arrival at the registers, so
# the SDC is read again once the tree stands.
set ::clock_tree_built 1
read_sdc $sdc_file

estimate_parasitics -placement
repair_clock_nets
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length {*}[tool_options repair_design]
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
