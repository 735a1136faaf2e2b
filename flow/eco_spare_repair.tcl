# Metal-only timing repair of an ECO on its own extraction, in one mode
#
# The repair may only insert buffers, delay cells and diodes, because
# every cell of the base is dont_touch here, and each cell it inserts is
# then bound to a free spare of its kind. The functional mode repairs
# limits, setup and hold, the shift mode only hold.

set start_db $::env(ECO_FROM).odb
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set mode [file rootname [file tail $sdc_file]]

set rules_dir $pdk/libs.tech/openlane
foreach {corner rules} [list $slow_corner max $fast_corner min] {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $build_dir/$::env(ECO_FROM).$corner.spef
}
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $build_dir/$::env(ECO_FROM).$corner.spef
}

set block [ord::get_db_block]
set db [ord::get_db]
set eco_prefix $::env(ECO_PREFIX)
set report_dir $build_dir/reports
set ::eco_touched {}
source [file dirname [info script]]/eco_bind.tcl

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair with the base's cells held
set_dont_touch [get_cells *]
if {$mode eq "func"} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
    repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap -skip_gate_cloning
}
repair_timing -hold -hold_margin 0.0
unset_dont_touch [get_cells *]

# bind what the repair inserted
set standins {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend standins $inst }
}
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $standins] {
    set master [[$inst getMaster] getName]
    lassign [center $inst] x y
    set spare [take_spare $master $x $y $spare_reach_dbu]
    if {$spare eq ""} { refuse $master $x $y $spare_reach_dbu }
    bind_cell $inst $spare
}

set channel [open $report_dir/$::env(ECO_TO)_bindings.rpt w]
puts $channel "# inserted cell, its cell, spare, spare's cell"
foreach binding $::eco_bindings { puts $channel $binding }
close $channel
puts "ECO repair ($mode): [llength $::eco_bindings] spares bound"
write_stage $::env(ECO_TO)
