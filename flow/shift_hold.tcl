# Hold repair of the shift mode on the routed design

set start_db 5_3_route_repair.odb
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

set report_dir $build_dir/reports
file mkdir $report_dir

# parasitics, slow corner on the kit's maximum rules and fast on its minimum
set rules_dir $pdk/libs.tech/openlane
foreach {corner rules} [list $slow_corner max $fast_corner min] {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $build_dir/5_3_route_repair.$corner.spef
}
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $build_dir/5_3_route_repair.$corner.spef
}

# repair
# The other stages time the functional mode only. In the shift mode
# scan_en reaches the scan-enable pins of flops whose clocks arrive late,
# so those paths need hold buffers of their own.
remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
repair_timing -hold -hold_margin $route_hold_margin

# The hold buffers load the scan_en tree, so its slew is repaired after them.
# Their new nets have no extracted parasitics, so that repair would see them
# without wire: a delay cell of trial base b12 drove ten more over 692 um
# with 3.45 ns of slew at ss. Parasitics for this repair come from the
# global routes, which the incremental router keeps for the new nets.
estimate_parasitics -global_routing
repair_limits

# legalization
# Cells that stay are locked, so only new and resized cells move.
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

# Every net on a new, resized or moved cell loses its wires, since its pin
# shapes are no longer where the router left them.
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
puts "shift hold: $changed cells new, resized or moved"
global_route -end_incremental

# antennas and route
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_route -output_drc $report_dir/shift_hold_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -or_seed $seed

filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose
write_stage 5_4_shift_hold

# checks
set violations 0
if {[file exists $report_dir/shift_hold_drc.rpt]} {
    set drc_channel [open $report_dir/shift_hold_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $drc_channel]]
    close $drc_channel
}
puts "shift hold: $violations violations left"
check_antennas -report_file $report_dir/shift_hold_antennas.rpt
