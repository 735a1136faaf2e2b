# Clock sink slew of an ECO at the typical corner, where the sign-off
# limit binds
#
# The ECO's routing can add coupling to a clock leaf that runs beside its
# changed nets. The base's tree aims its sinks at clock_sink_slew at the
# slow corner, but the leaves that took spare flops after the tree was
# built sit closer to the limit.
#
# With CLOCK_SLEW_STEP=measure: reads the routed ECO at the typical corner
# alone, with the nominal extraction rules, and lists each clock buffer
# whose sinks read more than clock_eco_slew, with the next size up, in
# CLOCK_SLEW_LIST (empty when none does).
# With CLOCK_SLEW_STEP=apply: sizes those buffers up, legalizes them with
# every other cell locked, routes their nets again and writes ECO_TO.

source [file dirname [info script]]/settings.tcl

# The stage's settings stand here, not in settings.tcl, which every stage
# of the base depends on. Sign-off holds clock pins to 0.15 ns at every
# corner, which binds at the typical one. This extraction read the worst
# clock pins 2.0, 1.1 and 1.3 ps lower than sign-off's did on release
# 1.6's eco1, eco2 and eco1_eco2 (run r30), so the target keeps 2 ps.
set clock_eco_slew_corner tt_025C_1v80
set clock_eco_slew 0.148

set build_dir $::env(BUILD_DIR)
set pdk $::env(PDK_ROOT)/sky130A
set list_file $::env(CLOCK_SLEW_LIST)

if {$::env(CLOCK_SLEW_STEP) eq "measure"} {
    read_liberty $pdk/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$clock_eco_slew_corner.lib
    foreach name {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
        read_liberty $build_dir/kit/${name}_TT_1p8V_25C.lib
    }
    read_db $build_dir/$::env(ECO_FROM).odb
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    foreach clock [all_clocks] { set_propagated_clock $clock }
    extract_parasitics -ext_model_file $pdk/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
    set spef $build_dir/$::env(ECO_FROM).$clock_eco_slew_corner.spef
    write_spef $spef
    read_spef $spef

    set block [ord::get_db_block]
    set out [open $list_file w]
    set worst_all 0.0
    foreach inst [$block getInsts] {
        set index [lsearch -exact $clock_buffers [[$inst getMaster] getName]]
        if {$index < 0} continue
        set net [[$inst findITerm X] getNet]
        # repair also uses these cells on data nets
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set worst 0.0
        # the sinks: the clock pins of registers, gates and macros, not the
        # next level of the tree, antenna diodes or antenna load cells
        foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
            if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} continue
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst} { set worst $slew }
        }
        if {$worst > $worst_all} { set worst_all $worst }
        if {$worst <= $clock_eco_slew} continue
        if {$index == [llength $clock_buffers] - 1} {
            error "clock buffer [$inst getName] is the largest and its sinks read $worst ns"
        }
        puts $out [list [$inst getName] [lindex $clock_buffers [expr {$index + 1}]] $worst]
    }
    close $out
    puts [format "clock sink slew at %s: worst %.4f ns, limit %.4f ns" $clock_eco_slew_corner $worst_all $clock_eco_slew]
    exit
}

# apply
set start_db $::env(ECO_FROM).odb
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set block [ord::get_db_block]

set sized {}
set masters [dict create]
set in [open $list_file]
while {[gets $in line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign $line name master worst
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    lappend sized $inst
    dict set masters $name $master
    puts [format "clock slew: %s to %s (sinks %.4f ns)" $name $master $worst]
}
close $in
if {![llength $sized]} { error "the list $list_file is empty" }

remove_fillers
global_route -start_incremental
foreach inst $sized {
    replace_cell [$inst getName] [dict get $masters [$inst getName]]
}
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $sized $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $sized {
    puts "clock slew: [$inst getName] at [$inst getLocation]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -or_seed $seed
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose
write_stage $::env(ECO_TO)
check_antennas -report_file $build_dir/reports/$::env(ECO_TO)_antennas.rpt
