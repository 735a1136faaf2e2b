# Extraction at both corners and final reports of an ECO

set start_db $::env(ECO_FROM).odb
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

global_connect
check_placement -verbose
write_stage $::env(ECO_TO)
write_verilog $build_dir/$::env(ECO_TO).v

set rules_dir $pdk/libs.tech/openlane
set report_dir $build_dir/reports
file mkdir $report_dir
foreach {corner rules} [list $slow_corner max $fast_corner min] {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $build_dir/$::env(ECO_TO).$corner.spef
}
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $build_dir/$::env(ECO_TO).$corner.spef
}

report_checks -path_delay max -group_path_count 10 -corner $slow_corner > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner $fast_corner > $report_dir/final_hold.rpt
set summary [open $report_dir/final_summary.rpt w]
foreach corner [list $slow_corner $fast_corner] {
    set line $corner
    foreach {check delay} {setup max hold min} {
        set worst [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
        append line [format "  %s %.3f" $check [get_property [lindex $worst 0] slack]]
    }
    puts $summary $line
}
close $summary
report_design_area >> $report_dir/final_summary.rpt
check_antennas -report_file $report_dir/final_antennas.rpt
