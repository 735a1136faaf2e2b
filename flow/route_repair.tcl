# Repair of limits and timing on the routed design, from its own extraction

set start_db 5_2_route.odb
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

set report_dir $build_dir/reports
file mkdir $report_dir

# parasitics, slow corner on the kit's maximum rules and fast on its minimum
set rules_dir $pdk/libs.tech/openlane
foreach {corner rules} [list $slow_corner max $fast_corner min] {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $build_dir/5_2_route.$corner.spef
}
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $build_dir/5_2_route.$corner.spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.rpt

# repair
remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
repair_limits

# SRAM address drivers
# Repair can leave a strong driver of an SRAM address pin behind a weak
# stage, and the slow edge then passes through it. The stage ahead of
# each driver that still breaks the pin's limit is sized up.
sta::with_output_to_variable slew_report { report_check_types -max_slew -violators }
foreach {line pin_name} [regexp -all -inline -line {^(\S+/(?:addr|wmask)\d\S*)\s} $slew_report] {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"]
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
        set stage [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
        set master [get_property $stage ref_name]
        foreach size {8 4} {
            set stronger [regsub {_[0-9]+$} $master _$size]
            if {$stronger ne $master && [llength [get_lib_cells -quiet */$stronger]]} {
                replace_cell $stage $stronger
                puts "route repair: [get_full_name $stage] $master to $stronger ahead of $pin_name"
                break
            }
        }
    }
}

repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin

# Setup repair can leave a strong driver on a long new wire. New nets have
# no extracted parasitics, so this repair takes them from the global routes
# (shift_hold.tcl says why).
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
puts "route repair: $changed cells new, resized or moved"
global_route -end_incremental

# antennas and route
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_route -output_drc $report_dir/route_repair_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -or_seed $seed

filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose
write_stage 5_3_route_repair

# checks
set violations 0
if {[file exists $report_dir/route_repair_drc.rpt]} {
    set drc_channel [open $report_dir/route_repair_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $drc_channel]]
    close $drc_channel
}
puts "route repair: $violations violations left"
check_antennas -report_file $report_dir/route_repair_antennas.rpt
