# Timing ECO on the routed design, from sign-off's parasitics

set start_db 6_final.odb
if {[info exists ::env(ECO_DB)]} { set start_db $::env(ECO_DB) }
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

# parasitics of the last sign-off run, one file a corner
set spef_dir $::env(ECO_SPEF_DIR)
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $spef_dir/$corner.spef
}

# Cells that stay are locked around legalization, so only new and resized
# cells move, and the router rebuilds only their nets.
remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# nets whose pins changed or moved lose their wires
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -or_seed $seed

filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
                  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2
                  sky130_fd_sc_hd__fill_1}
global_connect
write_stage 7_eco
