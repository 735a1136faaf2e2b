# Detailed route on met1 to met4

set start_db 5_1_global_route.odb
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

set report_dir $build_dir/reports
file mkdir $report_dir
detailed_route -output_drc $report_dir/route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -or_seed $seed

write_stage 5_2_route
