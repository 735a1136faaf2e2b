# Clock tree, then setup and hold repair on propagated clocks

set start_db 3_5_place_detail.odb
source [file dirname [info script]]/setup.tcl

estimate_parasitics -placement
# CLOCK_TREE_BUILDER of the make call picks the builder for a trial
if {[info exists ::env(CLOCK_TREE_BUILDER)]} { set clock_tree_builder $::env(CLOCK_TREE_BUILDER) }
if {$clock_tree_builder eq "gated"} {
    source [file dirname [info script]]/clock_tree.tcl
} else {
    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
        {*}[tool_options clock_tree_synthesis]
}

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
