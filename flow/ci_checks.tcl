# Checks on a placed stage: constraints, macros and supplies

set start_db 3_3_place_global.odb
if {[info exists ::env(CHECK_DB)]} { set start_db $::env(CHECK_DB) }

# Object queries are wrapped before the SDC is read, so that a
# constraint whose pattern matches nothing is counted. Each pattern of a
# list is looked up alone, because the list as a whole still matches when
# one of its patterns has a typo.
set unmatched_queries {}
proc split_query {arguments} {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set argument [lindex $arguments $index]
        if {$argument in {-of_objects -filter -hsc}} {
            lappend options $argument [lindex $arguments [incr index]]
        } elseif {[string match -* $argument]} {
            lappend options $argument
        } else {
            lappend patterns {*}$argument
        }
    }
    return [list $options $patterns]
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::sta::$command ::sta::unchecked_$command
    proc ::sta::$command {args} [format {
        set found [uplevel 1 [list ::sta::unchecked_%1$s {*}$args]]
        if {"-quiet" in $args} { return $found }
        lassign [::split_query $args] options patterns
        if {![llength $found] || "-of_objects" in $options} {
            if {![llength $found]} { lappend ::unmatched_queries [list %1$s {*}$args] }
            return $found
        }
        foreach pattern $patterns {
            if {![llength [uplevel 1 [list ::sta::unchecked_%1$s -quiet {*}$options $pattern]]]} {
                lappend ::unmatched_queries [list %1$s {*}$options $pattern]
            }
        }
        return $found
    } $command]
    catch {rename ::$command ""}
    namespace eval :: [list namespace import -force ::sta::$command]
}

source [file dirname [info script]]/setup.tcl
set failures {}

# constraints
foreach query $unmatched_queries {
    lappend failures "SDC query matches nothing: $query"
}
sta::with_output_to_variable setup_text {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
puts $setup_text

# check_setup also lists endpoints that only a set_max_delay from an
# unclocked port reaches, such as the scan inputs in operation. Those count
# as constrained when the timer finds a path to them.
set unconstrained {}
set other_warnings {}
set in_list 0
foreach line [split $setup_text "\n"] {
    if {[regexp {unconstrained endpoint} $line]} {
        set in_list 1
    } elseif {$in_list && [regexp {^\s+(\S+)$} $line -> endpoint]} {
        set object [get_pins -quiet $endpoint]
        if {![llength $object]} { set object [get_ports -quiet $endpoint] }
        if {![llength [find_timing_paths -to $object -path_delay max]]} { lappend unconstrained $endpoint }
    } elseif {[regexp -nocase {warning} $line]} {
        set in_list 0
        lappend other_warnings $line
    } else {
        set in_list 0
    }
}
if {[llength $unconstrained]} {
    lappend failures "unconstrained endpoints: [llength $unconstrained], first [lrange $unconstrained 0 4]"
}
foreach warning $other_warnings {
    lappend failures "check_setup: $warning"
}

# macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "$name is off the manufacturing grid at ($x, $y)"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend failures "$name is turned ([$inst getOrient])"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "[$first getName] overlaps [$second getName]"
        }
    }
}

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            if {[incr open_supplies] <= 5} {
                lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}
if {$open_supplies > 5} { lappend failures "[expr {$open_supplies - 5}] more open supply pins" }
# Before detailed placement the cells stand off the rails, so only the
# grid itself is checked.
set grid_mode [expr {[regexp {^[12]_|^3_[1-4]_} $start_db] ? "-floorplanning" : ""}]
foreach net {VPWR VGND} {
    if {[catch {check_power_grid -net $net {*}$grid_mode} message]} {
        lappend failures "power grid of $net: $message"
    }
}

if {[llength $failures]} {
    foreach failure $failures { puts "CHECK FAILED: $failure" }
    error "[llength $failures] layout checks failed"
}
puts "layout checks passed: constraints, [llength $macros] macros, supplies"
