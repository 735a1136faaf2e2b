# Fill, extraction at both corners and final reports

set start_db 5_2_route.odb
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

# fill
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
                  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2
                  sky130_fd_sc_hd__fill_1}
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
report_clock_skew >> $report_dir/final_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
report_design_area >> $report_dir/final_summary.rpt
