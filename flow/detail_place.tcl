# Detailed placement and placed timing

set start_db 3_4_place_repair.odb
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
source [file dirname [info script]]/spare_moves.tcl
# Each spare keeps a free site on each side (flow/spare_plan.py says why).
set spare_cells [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] spare_*]
set_placement_padding -left 1 -right 1 -instances [get_cells $spare_cells]

detailed_placement
optimize_mirroring
check_placement -verbose

# The spares keep their places from here on.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

write_stage 3_5_place_detail

# reports
set report_dir $build_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format end \
    -corner $slow_corner > $report_dir/place_setup_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    -corner $slow_corner > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner $fast_corner > $report_dir/place_hold.rpt
report_wns -max > $report_dir/place_summary.rpt
report_tns -max >> $report_dir/place_summary.rpt
report_worst_slack -min >> $report_dir/place_summary.rpt
report_design_area >> $report_dir/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
write_failing_paths $report_dir/place_failing.tsv 200
