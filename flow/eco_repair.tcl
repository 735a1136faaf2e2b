# Timing repair of an ECO on its own extraction, in one mode (ECO method
# "cells": it sizes and inserts cells)
#
# The functional mode repairs setup, hold and limits; the shift mode only
# the hold of the scan paths, as the shift-hold stage does.

set start_db $::env(ECO_FROM).odb
source [file dirname [info script]]/setup.tcl
source $::env(ECO_HOOKS)
# A revision may repair its routed setup to a margin of its own, in ns
# (ECO_SETUP_MARGIN_<name> in the Makefile); by default route_setup_margin.
if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
    set route_setup_margin $::env(ECO_SETUP_MARGIN)
}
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
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
# With ECO_KEEP_PLACES set, the old cells are locked through the repair.
set locked {}
if {[info exists ::env(ECO_KEEP_PLACES)] && $::env(ECO_KEEP_PLACES)} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}

# Hold is repaired only where the ECO's paths miss it: the repair's own
# padding of narrow hold ends would touch the whole design.
repair_routed_eco $mode $rules_dir/rules.openrcx.sky130A.max.calibre
foreach inst $locked { $inst setPlacementStatus PLACED }
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {__(fill|decap)_} [[$inst getMaster] getName]]} continue
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr changed
    }
}
puts "ECO repair ($mode): $changed cells new, resized or moved"
write_stage $::env(ECO_TO)
check_antennas -report_file $build_dir/reports/$::env(ECO_TO)_antennas.rpt
