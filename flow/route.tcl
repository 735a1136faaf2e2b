# Detailed route on met1 to met4

set start_db 5_1_global_route.odb
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

set report_dir $build_dir/reports
file mkdir $report_dir

# decaps and fill
# Decaps and fill cells go in ahead of the router, so that its wires and
# pin access see them. filler_placement must close every gap, so the
# narrow fill cells come along for those under three sites.
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose

# route
detailed_route -output_drc $report_dir/route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -or_seed $seed

write_stage 5_2_route

# checks
set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
    set drc_channel [open $report_dir/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $drc_channel]]
    close $drc_channel
}
puts "detailed route: $violations violations left"
check_antennas -report_file $report_dir/route_antennas.rpt
