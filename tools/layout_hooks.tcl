# Steps that take the layout tool's own commands or options
#
# The flow's scripts call these procs where OpenROAD has no command or
# option for the step, so that another layout tool needs a new copy of this
# file only. setup.tcl sources it from LAYOUT_HOOKS, which tools.mk sets.

# outline of whole rows and sites
proc floorplan_rows {site rows sites core_space} {
    initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_space
}

proc snap_tracks {} {
    align_tracks
}

proc extraction_rules {rules_file} {
    set_extraction_rules_file $rules_file
}

# extra options of a step
proc tool_options {step} {
    switch -- $step {
        global_placement {
            set options [list -random_seed $::seed]
            if {!$::place_keep_repair} { lappend options -keep_resize_below_overflow 0 }
            return $options
        }
        clock_tree_synthesis { return [list -max_skew $::clock_max_skew -max_sink_slew $::clock_sink_slew] }
        repair_design { return [list -case_ports] }
        eco_repair_timing { return [list -skip_cell_moves] }
        eco_detailed_route { return [list -spread_off_track -bridge_antennas] }
    }
    error "tool_options: no options for $step"
}

proc write_failing_paths {tsv_file count} {
    report_failing_paths -format tsv -max_count $count -file $tsv_file
}
