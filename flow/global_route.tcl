# Global route and repair on routed wires

set start_db 4_1_cts.odb
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

set report_dir $build_dir/reports
file mkdir $report_dir
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
global_route -congestion_report_file $report_dir/congestion.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin

# The antenna repair's load gates come after the repair of limits, and one
# of them (an inv_8) took a net of trial base b17 to 1.06 ns of slew at
# sign-off. Limits are repaired once more on the global routes.
global_route -start_incremental
estimate_parasitics -global_routing
repair_limits
detailed_placement
global_route -end_incremental
check_antennas -report_file $report_dir/grt_antennas.rpt
check_placement -verbose
write_stage 5_1_global_route

# reports
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -corner $slow_corner > $report_dir/grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner $fast_corner > $report_dir/grt_hold.rpt
report_wns -max > $report_dir/grt_summary.rpt
report_tns -max >> $report_dir/grt_summary.rpt
report_worst_slack -min >> $report_dir/grt_summary.rpt
