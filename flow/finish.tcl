# Extraction at both corners and final reports

set start_db 5_5_route_limits.odb
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

# supplies
# Decaps and fill cells are placed by the routing stages.
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
write_stage 6_final
write_verilog $build_dir/6_final.v

# parasitics, slow corner on the kit's maximum rules and fast on its minimum
set rules_dir $pdk/libs.tech/openlane
set report_dir $build_dir/reports
file mkdir $report_dir
foreach {corner rules} [list $slow_corner max $fast_corner min] {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $build_dir/6_final.$corner.spef
}
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $build_dir/6_final.$corner.spef
}

# reports
report_checks -path_delay max -group_path_count 10 -corner $slow_corner > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner $fast_corner > $report_dir/final_hold.rpt
report_wns -max > $report_dir/final_summary.rpt
report_tns -max >> $report_dir/final_summary.rpt
report_worst_slack -min >> $report_dir/final_summary.rpt
set summary [open $report_dir/final_summary.rpt a]
foreach corner [list $slow_corner $fast_corner] {
    set line $corner
    foreach {check delay} {setup max hold min} {
        set worst [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
        append line [format "  %s %.3f" $check [get_property [lindex $worst 0] slack]]
    }
    puts $summary $line
}
close $summary
report_clock_skew >> $report_dir/final_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_design_area >> $report_dir/final_summary.rpt
