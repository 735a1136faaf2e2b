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
# Spares that an ECO took may be sized: a sized one then hands its
# connections to a free spare of the new size nearby (eco_resize_reach),
# takes its own size back and is tied as a free spare again, so that no
# cell of the base changes. No cell may move or be removed.
set eco_resize_reach 60.0
set used {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] > 1} {
            lappend used [$inst getName]
            break
        }
    }
}
set sizable [lsearch -all -inline -regexp -not $used {_(sdf|conb|diode)}]
set_dont_touch [get_cells *]
if {[llength $sizable]} { unset_dont_touch [get_cells [lmap name $sizable { escaped $name }]] }
foreach name $sizable { [$block findInst $name] setDoNotTouch 0 }
if {$mode eq "func"} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
    repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal {*}[tool_options eco_repair_timing]
}
repair_timing -hold -hold_margin 0.0 -skip_buffer_removal {*}[tool_options eco_repair_timing]
unset_dont_touch [get_cells *]

# sized spares hand over to spares of the new size
set resize_reach_dbu [expr {round($eco_resize_reach * [$block getDbUnitsPerMicron])}]
set swapped 0
set kept_size 0
foreach name [lsort [dict keys $before]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "ECO repair: $name was removed" }
    lassign [dict get $before $name] old_master location
    if {[$inst getLocation] ne $location} { error "ECO repair: $name was moved" }
    set new_master [[$inst getMaster] getName]
    if {$new_master eq $old_master} continue
    $inst swapMaster [eco_master $old_master]
    lassign [center $inst] x y
    set spare [choose_spare $new_master $x $y $resize_reach_dbu 1]
    if {$spare eq "" || [spare_drive [[$spare getMaster] getName]] <= [spare_drive $old_master]} {
        if {$spare ne ""} { dict lappend ::free_spares [[$spare getMaster] getName] $spare }
        incr kept_size
        puts "ECO repair: $name keeps $old_master, no spare of $new_master or stronger within $eco_resize_reach um"
        continue
    }
    $spare setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [string match spare_tie_* [$net getName]]} continue
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        untie_pin [$spare findITerm $pin]
        [$spare findITerm $pin] connect $net
        lappend ::eco_touched $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { tie_pin $iterm }
    }
    $spare setDoNotTouch 1
    dict lappend ::free_spares $old_master $inst
    lappend ::eco_bindings [list $name $new_master [$spare getName] [[$spare getMaster] getName]]
    incr swapped
}
puts "ECO repair ($mode): $swapped sized spares handed over to stronger spares, $kept_size kept their size"

# bind what the repair inserted
set standins {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend standins $inst }
}
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $standins] {
    set master [[$inst getMaster] getName]
    lassign [center $inst] x y
    set spare [choose_spare $master $x $y $spare_reach_dbu 1]
    if {$spare ne ""} {
        bind_cell $inst $spare
    } elseif {![bind_split $inst $x $y $spare_reach_dbu 1]} {
        refuse $master $x $y $spare_reach_dbu
    }
}

set channel [open $report_dir/$::env(ECO_TO)_bindings.rpt w]
puts $channel "# inserted cell, its cell, spare, spare's cell"
foreach binding $::eco_bindings { puts $channel $binding }
close $channel
puts "ECO repair ($mode): [llength $::eco_bindings] spares bound"
write_stage $::env(ECO_TO)
