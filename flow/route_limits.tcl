# Repair of slew and load on the final route, from its own extraction
#
# The routing stages repair limits before their antenna repair and
# detailed route, which can slow a net again: an antenna load gate, or a
# hold cell's new net, left pins at 0.97 ns of slew at ss on the flow's own
# extraction and 1.04 ns at sign-off (trial base b18, run r25). This last
# stage repairs limits on the extraction of the finished route, with the
# ports under case analysis timed (repair_limits), and routes again only
# the nets that it changed.

set start_db 5_4_shift_hold.odb
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

set report_dir $build_dir/reports
file mkdir $report_dir

set rules_dir $pdk/libs.tech/openlane
foreach {corner rules} [list $slow_corner max $fast_corner min] {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $build_dir/5_4_shift_hold.$corner.spef
}
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $build_dir/5_4_shift_hold.$corner.spef
}

remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
repair_limits

# legalization: cells that stay are locked, so only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "route limits: $changed cells new, resized or moved"
global_route -end_incremental
detailed_route -output_drc $report_dir/route_limits_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -or_seed $seed

filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose
write_stage 5_5_route_limits

set violations 0
if {[file exists $report_dir/route_limits_drc.rpt]} {
    set drc_channel [open $report_dir/route_limits_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $drc_channel]]
    close $drc_channel
}
puts "route limits: $violations violations left"
check_antennas -report_file $report_dir/route_limits_antennas.rpt
