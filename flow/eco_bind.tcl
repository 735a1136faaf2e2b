# Spares of the base and their binding, for metal-only ECO steps
#
# A metal-only step makes its change with stand-in cells and then binds
# each stand-in to a free spare of its kind near its place. The stand-in
# gives the spare its connections and is deleted, so the layout keeps every
# cell, place and fill of the base and only connections change.

source [file dirname [info script]]/spare_ties.tcl

proc escaped {name} { string map {[ \\[ ] \\]} $name }

proc eco_net {name} { odb::dbNet_create $::block [escaped $name] }

proc eco_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "ECO: no cell $name" }
    return $master
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clock source of a net: the clock port or the gate above its buffers
proc clock_source {net} {
    if {[dict exists $::clock_sources $net]} { return [dict get $::clock_sources $net] }
    set start $net
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            if {![llength $bterms]} { error "ECO: clock net [$start getName] has no driver" }
            set source "port [[lindex $bterms 0] getName]"
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__s?dlclkp_} $master]} {
            set source "gate [$inst getName]"
            break
        }
        if {![regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s|dlygate4sd|dlymetal6s)} $master]} {
            error "ECO: clock net [$start getName] reaches [$inst getName] ($master), which is neither buffer nor gate"
        }
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
        if {$net eq ""} { error "ECO: [$inst getName] on the clock of [$start getName] has no input" }
    }
    dict set ::clock_sources $start $source
    return $source
}
set ::clock_sources [dict create]

# ECO_SPARE_REACH and ECO_FOLD_GATES override the settings, to see the
# binding refuse a spare out of reach or a gated register without its fold.
if {[info exists ::env(ECO_SPARE_REACH)]} { set eco_spare_reach $::env(ECO_SPARE_REACH) }
if {[info exists ::env(ECO_FOLD_GATES)]} { set eco_fold_gates $::env(ECO_FOLD_GATES) }
set spare_reach_dbu [expr {round($eco_spare_reach * [$block getDbUnitsPerMicron])}]
set flop_reach_dbu [expr {round($eco_flop_reach * [$block getDbUnitsPerMicron])}]
set ::eco_bindings {}
# stand-ins as placed and sized before binding, for the pool of a later base
set ::standin_records {}

# Anchors of a stand-in: cells of the base with names from synthesis (so
# that every build of the netlist has them) on its nets, or on the nets of
# the stand-ins it connects to, up to three steps away, nearest first. A
# spare made for it in a later base stands at their centre there.
proc connected_anchors {inst count} {
    set seen [dict create [$inst getName] 1]
    set front [list $inst]
    set anchors {}
    for {set depth 0} {$depth < 3 && [llength $anchors] < $count && [llength $front]} {incr depth} {
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
                if {[string match spare_tie_* [$net getName]] || [llength [$net getITerms]] > 12} continue
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    set name [$other_inst getName]
                    if {[dict exists $seen $name]} continue
                    dict set seen $name 1
                    if {[string match spare_* $name]} continue
                    if {[dict exists $::before $name]} {
                        if {[regexp {^_\d+_$|\$_} $name] && [llength $anchors] < $count} { lappend anchors $name }
                    } else {
                        lappend next $other_inst
                    }
                }
            }
        }
        set front $next
    }
    return $anchors
}

proc record_standin {inst clock} {
    lassign [center $inst] x y
    set unit [$::block getDbUnitsPerMicron]
    set anchors [connected_anchors $inst 8]
    lappend ::standin_records [list [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $unit}] \
        [expr {double($y) / $unit}] $clock [expr {[llength $anchors] ? [join $anchors ,] : "-"}]]
}

# Buffers and inverters of the clock kind serve as plain ones and back.
proc spare_family {master} {
    regsub {_[0-9]+$} $master {} family
    regsub {__clk(buf|inv)$} $family {__\1} family
    return $family
}
# drive strength of a cell, the _0 size as half of _1 (a spare a21boi_0
# bound without a penalty drove eco1's new registers with 7.2 ns of delay
# on the frozen base, run r25)
proc spare_drive {master} {
    if {[regexp {_([0-9]+)$} $master -> drive]} { return [expr {$drive == 0 ? 0.5 : $drive}] }
    return 0
}

# Free spares by cell, and the tie cells that hold their inputs. A cell
# that an earlier ECO freed counts too: its outputs are open and every
# input is on a spare tie net.
set ::free_spares [dict create]
set ::spare_ties {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match spare_* $name] && [regexp {__conb_} $master]} {
        lappend ::spare_ties $inst
        continue
    }
    if {[regexp {__sdf} $master]} {
        if {![string match spare_* $name]} continue
        set d_net [[$inst findITerm D] getNet]
        if {$d_net ne "NULL" && [string match spare_tie_* [$d_net getName]]} {
            dict lappend ::free_spares $master $inst
        }
        continue
    }
    set open 1
    set tied 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isOutputSignal] || ![string match spare_tie_* [$net getName]]} {
            set open 0
            break
        }
        incr tied
    }
    if {$open && ([string match spare_* $name] || $tied)} { dict lappend ::free_spares $master $inst }
}
# Spares listed in ECO_BLOCKED are not taken: those with a pin that other
# nets' metal closes (the route tool's blocked list of the start's DEF),
# which the add-only route could not reach, and those near a violation that
# an earlier route of this step left (its crowded list).
set ::blocked_spares {}
if {[info exists ::env(ECO_BLOCKED)]} {
    # one file or several, of the route tool's blocked and crowded lists
    foreach path $::env(ECO_BLOCKED) {
        set channel [open $path]
        foreach line [lrange [split [read $channel] "\n"] 2 end] {
            if {[regexp {^(\S+)/\S+ \(tied to} $line -> name]} { lappend ::blocked_spares $name }
        }
        close $channel
    }
    set ::blocked_spares [lsort -unique $::blocked_spares]
    dict for {master insts} $::free_spares {
        set kept {}
        foreach inst $insts {
            if {[lsearch -sorted -exact $::blocked_spares [$inst getName]] < 0} { lappend kept $inst }
        }
        dict set ::free_spares $master $kept
    }
    puts "ECO: [llength $::blocked_spares] spares with a closed pin are not taken"
}
set free_count 0
dict for {master insts} $::free_spares { incr free_count [llength $insts] }
puts "ECO: $free_count free spares of [dict size $::free_spares] kinds, [llength $::spare_ties] tie cells"

# A pin leaves its net for a tie net of the nearest spare tie cells, as
# spare_ties.tcl chooses.
proc tie_pin {iterm} {
    lassign [spare_tie_choice $iterm] level rank
    lassign [center [$iterm getInst]] x y
    set tie [lindex [ties_by_distance $::spare_ties $x $y [expr {$rank + 1}]] $rank]
    set net [[$tie findITerm $level] getNet]
    if {[$iterm getNet] ne "NULL"} {
        lappend ::eco_touched [$iterm getNet]
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch 1
}

proc forget_net {net} {
    set ::eco_touched [lsearch -all -inline -not -exact $::eco_touched $net]
}

proc untie_pin {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch 1
}

# A cell of the old cone that drives nothing becomes a spare: its outputs
# leave their nets and its inputs are tied. A flop keeps its clock and its
# place in the scan chain.
set ::freed {}
proc free_cell {inst} {
    set master [[$inst getMaster] getName]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set pin [[$iterm getMTerm] getName]
        if {[regexp {__sdf} $master] && $pin in {CLK SCD SCE Q Q_N}} continue
        if {[$iterm isOutputSignal]} {
            lappend ::eco_touched $net
            $iterm disconnect
        } elseif {[$iterm isInputSignal]} {
            tie_pin $iterm
        }
    }
    lappend ::freed [$inst getName]
    dict lappend ::free_spares $master $inst
}

# the nearest free spare of a cell, else of its family, within reach
proc take_spare {master x y reach {families 1}} {
    set choices [list $master]
    if {$families} {
        set family [spare_family $master]
        set drive [spare_drive $master]
        set others {}
        dict for {name insts} $::free_spares {
            if {$name ne $master && [spare_family $name] eq $family && [llength $insts]} {
                lappend others [list $name [expr {[spare_drive $name] >= $drive ? 0 : 1}]]
            }
        }
        foreach entry [lsort -integer -index 1 $others] { lappend choices [lindex $entry 0] }
    }
    foreach choice $choices {
        if {![dict exists $::free_spares $choice]} continue
        set best ""
        set best_distance 0
        foreach spare [dict get $::free_spares $choice] {
            lassign [center $spare] spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
                set best $spare
                set best_distance $distance
            }
        }
        if {$best ne ""} {
            set rest [dict get $::free_spares $choice]
            dict set ::free_spares $choice [lsearch -all -inline -not -exact $rest $best]
            return $best
        }
    }
    return ""
}

# The spare of a cell's family that costs least: its distance from the
# place, plus a penalty for each halving of the drive below the cell's,
# where the cell's slack is short, and a little for each doubling above.
# A critical cell so takes a spare of its own strength a little farther
# away before a weaker one beside it.
set ::eco_weak_penalty 40.0
set ::eco_critical_weak_penalty 150.0
set ::eco_strong_penalty 5.0
proc choose_spare {master x y reach critical} {
    set family [spare_family $master]
    set drive [spare_drive $master]
    set unit [$::block getDbUnitsPerMicron]
    set weak [expr {($critical ? $::eco_critical_weak_penalty : $::eco_weak_penalty) * $unit}]
    set strong [expr {$::eco_strong_penalty * $unit}]
    set best ""
    set best_cost 0
    set best_master ""
    dict for {name insts} $::free_spares {
        if {[spare_family $name] ne $family || ![llength $insts]} continue
        set spare_drive [spare_drive $name]
        set penalty 0.0
        if {$drive > 0 && $spare_drive > 0} {
            set ratio [expr {log(double($spare_drive) / $drive) / log(2.0)}]
            set penalty [expr {$ratio < 0 ? -$ratio * $weak : $ratio * $strong}]
        }
        foreach spare $insts {
            lassign [center $spare] spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {$distance > $reach} continue
            set cost [expr {$distance + $penalty}]
            if {$best eq "" || $cost < $best_cost} {
                set best $spare
                set best_cost $cost
                set best_master $name
            }
        }
    }
    if {$best ne ""} {
        dict set ::free_spares $best_master [lsearch -all -inline -not -exact [dict get $::free_spares $best_master] $best]
    }
    return $best
}

# worst setup slack at a cell's outputs, in ns
proc cell_slack {inst} {
    set worst 1e6
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet [escaped [$inst getName]]/[[$iterm getMTerm] getName]]
        if {![llength $pin]} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# centre of the cells on a cell's nets, as place_new_cells weighs them
proc connection_centre {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        if {[string match spare_tie_* [$net getName]]} continue
        if {[llength [$net getITerms]] > 12} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            lassign [center [$other getInst]] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {!$count} { return [center $inst] }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc refuse {kind x y reach} {
    set unit [$::block getDbUnitsPerMicron]
    error [format "ECO: refused, no free spare of %s within %.0f um of (%.1f, %.1f)" \
        $kind [expr {double($reach) / $unit}] [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}

# the stand-in's connections move to the spare
proc bind_cell {standin spare} {
    $spare setDoNotTouch 0
    foreach iterm [$standin getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set pin [[$iterm getMTerm] getName]
        set target [$spare findITerm $pin]
        if {$target eq "NULL"} { error "ECO: [$spare getName] has no pin $pin" }
        $iterm disconnect
        untie_pin $target
        $target connect $net
        lappend ::eco_touched $net
    }
    lappend ::eco_bindings [list [$standin getName] [[$standin getMaster] getName] [$spare getName] [[$spare getMaster] getName]]
    odb::dbInst_destroy $standin
    $spare setDoNotTouch 1
}

# A cell whose kind has no free spare within reach takes two: a spare of
# the kind with the opposite output (o22ai for o22a, nand2 for and2, inv
# for buf and the reverse) and an inverter behind it. twin_family gives
# that kind, or nothing for a cell that has none, such as a full adder.
proc twin_family {family} {
    if {![regexp {^(.*__)(.*)$} $family -> prefix base]} { return "" }
    set twin ""
    if {$base eq "buf"} {
        set twin inv
    } elseif {$base eq "inv"} {
        set twin buf
    } elseif {$base eq "mux2"} {
        set twin mux2i
    } elseif {$base eq "mux2i"} {
        set twin mux2
    } elseif {[regexp {^n(and|or)([0-9].*)$} $base -> kind rest]} {
        set twin $kind$rest
    } elseif {[regexp {^(and|or)[0-9]} $base]} {
        set twin n$base
    } elseif {[regexp {^xnor([0-9].*)$} $base -> rest]} {
        set twin xor$rest
    } elseif {[regexp {^xor([0-9].*)$} $base -> rest]} {
        set twin xnor$rest
    } elseif {[regexp {^([ao][0-9b]+[ao])i$} $base -> stem]} {
        set twin $stem
    } elseif {[regexp {^[ao][0-9b]+[ao]$} $base]} {
        set twin ${base}i
    }
    if {$twin eq ""} { return "" }
    return $prefix$twin
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc bind_split {standin x y reach critical} {
    set master [[$standin getMaster] getName]
    set twin [twin_family [spare_family $master]]
    if {$twin eq ""} { return 0 }
    set drive [expr {max([spare_drive $master], 1)}]
    set spare [choose_spare ${twin}_$drive $x $y $reach $critical]
    if {$spare eq ""} { return 0 }
    lassign [center $spare] spare_x spare_y
    set inverter [choose_spare sky130_fd_sc_hd__inv_$drive $spare_x $spare_y $reach $critical]
    if {$inverter eq ""} {
        dict lappend ::free_spares [[$spare getMaster] getName] $spare
        return 0
    }
    set output [output_pin $standin]
    foreach iterm [$standin getITerms] {
        if {[$iterm isInputSignal] && [$spare findITerm [[$iterm getMTerm] getName]] eq "NULL"} {
            dict lappend ::free_spares [[$spare getMaster] getName] $spare
            dict lappend ::free_spares [[$inverter getMaster] getName] $inverter
            return 0
        }
    }
    set output_net [$output getNet]
    set middle [eco_net "[$standin getName]_split"]
    $spare setDoNotTouch 0
    $inverter setDoNotTouch 0
    foreach iterm [$standin getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || $iterm eq $output} continue
        set target [$spare findITerm [[$iterm getMTerm] getName]]
        $iterm disconnect
        untie_pin $target
        $target connect $net
        lappend ::eco_touched $net
    }
    $output disconnect
    [output_pin $spare] connect $middle
    untie_pin [$inverter findITerm A]
    [$inverter findITerm A] connect $middle
    [output_pin $inverter] connect $output_net
    lappend ::eco_touched $middle $output_net
    lappend ::eco_bindings [list [$standin getName] $master [$spare getName] [[$spare getMaster] getName]]
    lappend ::eco_bindings [list [$standin getName] $master [$inverter getName] [[$inverter getMaster] getName]]
    puts "ECO: [$standin getName] ($master) bound as [[$spare getMaster] getName] and [[$inverter getMaster] getName]"
    odb::dbInst_destroy $standin
    $spare setDoNotTouch 1
    $inverter setDoNotTouch 1
    return 1
}

# A bound spare hands its connections to another free spare of its family,
# and is tied as a free spare again.
proc rebind {inst spare} {
    set inst_master [[$inst getMaster] getName]
    set spare_master [[$spare getMaster] getName]
    dict set ::free_spares $spare_master [lsearch -all -inline -not -exact [dict get $::free_spares $spare_master] $spare]
    $inst setDoNotTouch 0
    $spare setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [string match spare_tie_* [$net getName]]} continue
        set target [$spare findITerm [[$iterm getMTerm] getName]]
        $iterm disconnect
        untie_pin $target
        $target connect $net
        lappend ::eco_touched $net
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { tie_pin $iterm }
    }
    $inst setDoNotTouch 1
    $spare setDoNotTouch 1
    dict lappend ::free_spares $inst_master $inst
    set name [$inst getName]
    set ::eco_bindings [lmap binding $::eco_bindings {
        if {[lindex $binding 2] eq $name} { lreplace $binding 2 3 [$spare getName] $spare_master } else { set binding }
    }]
}

# Timing-driven improvement of a binding. On placement estimates, each bound
# spare on the worst paths tries the free spares of its family nearest the
# centre of what it connects to, and keeps the one that lowers the total
# negative slack the most. Bound one at a time, the cells of eco2's grain
# limit cone stood up to 200 um apart along its path, and missed setup by
# 4.7 ns on estimates where the stand-ins had met it (run r25).
proc improve_binding {spares margin rounds paths tries reach} {
    set bound [dict create]
    foreach spare $spares { dict set bound [$spare getName] 1 }
    set unit [$::block getDbUnitsPerMicron]
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set start_tns [sta::total_negative_slack -max]
        set start_wns [sta::worst_slack -max]
        set cells {}
        foreach path_end [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 \
                              -sort_by_slack -slack_max $margin] {
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                set name [get_full_name [get_property $pin instance]]
                if {[dict exists $bound $name] && $name ni $cells} { lappend cells $name }
            }
        }
        set moves 0
        foreach name $cells {
            set inst [$::block findInst $name]
            set master [[$inst getMaster] getName]
            set family [spare_family $master]
            lassign [connection_centre $inst] x y
            set here [expr {abs([lindex [center $inst] 0] - $x) + abs([lindex [center $inst] 1] - $y)}]
            set ranked {}
            dict for {kind insts} $::free_spares {
                if {[spare_family $kind] ne $family} continue
                if {[spare_drive $kind] < [spare_drive $master]} continue
                foreach spare $insts {
                    lassign [center $spare] spare_x spare_y
                    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
                    if {$distance < $here && $distance <= $reach * $unit} { lappend ranked [list $distance [$spare getName] $spare] }
                }
            }
            set best_tns [sta::total_negative_slack -max]
            set current $inst
            foreach entry [lrange [lsort -integer -index 0 [lsort -index 1 $ranked]] 0 [expr {$tries - 1}]] {
                set candidate [lindex $entry 2]
                if {[lsearch -exact [dict get $::free_spares [[$candidate getMaster] getName]] $candidate] < 0} continue
                rebind $current $candidate
                estimate_parasitics -placement
                set tns [sta::total_negative_slack -max]
                if {$tns > $best_tns + 1e-6} {
                    set best_tns $tns
                    dict unset bound [$current getName]
                    dict set bound [$candidate getName] 1
                    set current $candidate
                } else {
                    rebind $candidate $current
                    estimate_parasitics -placement
                }
            }
            if {$current ne $inst} { incr moves }
        }
        estimate_parasitics -placement
        puts [format "ECO: binding round %d: %d of %d spares on the worst paths moved, WNS %.3f to %.3f ns, TNS %.1f to %.1f ns" \
            $round $moves [llength $cells] $start_wns [sta::worst_slack -max] $start_tns [sta::total_negative_slack -max]]
        if {!$moves} break
    }
    return [dict keys $bound]
}

# The clock source at the top of a gate: the port, or an outer gate.
proc root_source {source} {
    while {[lindex $source 0] eq "gate"} {
        set gate [$::block findInst [lindex $source 1]]
        set source [clock_source [[$gate findITerm CLK] getNet]]
    }
    return $source
}

# The copy of a buffered signal whose driver stands nearest a point: nets
# of the same value below the same root through buffers and pairs of
# inverters. A spare flop takes its reset from such a copy near it: from the
# stand-in's own reset leaf, 400 um away, eco1's new registers loaded a
# clkbuf_1 of the reset tree to 2.8 ns (frozen base, run r25).
proc buffer_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clkbuf|buf)_[0-9]+$} $master]} { return [list $inst 0] }
        if {[regexp {__(clkinv|inv)_[0-9]+$} $master]} { return [list $inst 1] }
        return ""
    }
    return ""
}
proc nearest_copy {net x y} {
    # up to the root, counting inversions
    set root $net
    set parity 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [buffer_driver $root]
        if {$driver eq ""} break
        lassign $driver inst inverts
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set root [$input getNet]
        set parity [expr {$parity ^ $inverts}]
    }
    # down again, through buffers and inverters
    set best $net
    set best_distance -1
    set front [list [list $root 0]]
    for {set depth 0} {$depth < 32 && [llength $front]} {incr depth} {
        set next {}
        foreach entry $front {
            lassign $entry candidate level
            if {$level == $parity && ![$candidate isSpecial]} {
                foreach iterm [$candidate getITerms] {
                    if {![$iterm isOutputSignal]} continue
                    lassign [center [$iterm getInst]] driver_x driver_y
                    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                    if {$best_distance < 0 || $distance < $best_distance} {
                        set best $candidate
                        set best_distance $distance
                    }
                }
            }
            foreach iterm [$candidate getITerms] {
                if {[$iterm isOutputSignal] || [$iterm getMTerm] eq "NULL"} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set inverts [expr {[regexp {__(clkinv|inv)_[0-9]+$} $master] ? 1 : 0}]
                if {!$inverts && ![regexp {__(clkbuf|buf)_[0-9]+$} $master]} continue
                if {[string match spare_* [$inst getName]]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [list [$output getNet] [expr {$level ^ $inverts}]]
                    }
                }
            }
        }
        set front $next
    }
    return $best
}

proc bind_register {standin clock} {
    set clock_net [$::block findNet [escaped $clock]]
    if {$clock_net eq "NULL"} { error "ECO: no clock net $clock for [$standin getName]" }
    set wanted [clock_source $clock_net]
    set root [root_source $wanted]
    set master [[$standin getMaster] getName]
    lassign [center $standin] x y
    record_standin $standin "[lindex $root 1][expr {[lindex $wanted 0] eq "gate" ? ":gated" : ""}]"
    # The spare is sought near the register's loads, where they stand: bound
    # at the centre of all its connections, the grain limit's registers took
    # spares 400 um from the clamp cone that they start (eco2 on the frozen
    # base, run r25).
    set output_net [[$standin findITerm Q] getNet]
    if {$output_net ne "NULL"} {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$output_net getITerms] {
            if {[$iterm getInst] eq $standin || ![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SCD"} continue
            lassign [center [$iterm getInst]] load_x load_y
            incr sum_x $load_x
            incr sum_y $load_y
            incr count
        }
        if {$count} {
            set x [expr {$sum_x / $count}]
            set y [expr {$sum_y / $count}]
        }
    }

    # A spare flop of the same reset kind, on an ungated leaf of the root
    # clock. Where the new register stands behind a gate, the gate's enable
    # is folded into its load by a hold mux, because a spare on a gated
    # leaf would load only while that gate is open.
    set candidates {}
    set kind [expr {[regexp {__sdfr} $master] ? "sdfrtp" : "sdfxtp"}]
    dict for {name insts} $::free_spares {
        if {![string match *__${kind}_* $name]} continue
        foreach spare $insts {
            set source [clock_source [[$spare findITerm CLK] getNet]]
            if {$source ne $root} {
                continue
            }
            lappend candidates $spare
        }
    }
    set best ""
    set best_distance 0
    foreach spare $candidates {
        lassign [center $spare] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance <= $::flop_reach_dbu && ($best eq "" || $distance < $best_distance)} {
            set best $spare
            set best_distance $distance
        }
    }
    if {$best eq ""} { refuse "$kind on $root" $x $y $::flop_reach_dbu }
    set spare_master [[$best getMaster] getName]
    dict set ::free_spares $spare_master [lsearch -all -inline -not -exact [dict get $::free_spares $spare_master] $best]
    # A leaf other than the wanted one is taken only for a register whose
    # gate enable is folded into its load.
    set spare_source [clock_source [[$best findITerm CLK] getNet]]
    set folded [expr {[lindex $wanted 0] eq "gate" && $::eco_fold_gates}]
    if {$spare_source ne $wanted && !($folded && $spare_source eq $root)} {
        error "ECO: refused [$best getName] for [$standin getName]: its clock comes from $spare_source, the register's from $wanted[expr {$folded ? "" : " and no fold is made"}]"
    }
    puts "ECO: [$standin getName] bound to [$best getName] ($spare_master), clocked from $spare_source for $wanted"

    # The spare's output keeps its scan-chain net, which takes the loads
    # of the new register's output. Where that output reuses the net of a
    # register the edit freed, the freed flop keeps its own scan follower.
    set chain_net [[$best findITerm Q] getNet]
    set output_net [[$standin findITerm Q] getNet]
    if {$output_net ne "NULL"} {
        foreach iterm [$output_net getITerms] {
            if {[$iterm getInst] eq $standin || ![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SCD"} continue
            $iterm disconnect
            $iterm connect $chain_net
        }
        [$standin findITerm Q] disconnect
        if {[llength [$output_net getITerms]] + [llength [$output_net getBTerms]] == 0} {
            forget_net $output_net
            odb::dbNet_destroy $output_net
        }
    }
    lappend ::eco_touched $chain_net

    set data_net [[$standin findITerm D] getNet]
    if {$data_net eq "NULL"} { error "ECO: [$standin getName] has no data input" }
    [$standin findITerm D] disconnect
    if {$folded} {
        set gate [$::block findInst [lindex $wanted 1]]
        set enable [[$gate findITerm GATE] getNet]
        if {$enable eq "NULL"} { error "ECO: gate [lindex $wanted 1] has no enable" }
        set fold_net [eco_net "[$standin getName]_folded"]
        set mux [odb::dbInst_create $::block [eco_master $::eco_fold_cell] "${::eco_prefix}_fold_[llength $::eco_bindings]"]
        [$mux findITerm A0] connect $chain_net
        [$mux findITerm A1] connect $data_net
        [$mux findITerm S] connect $enable
        [$mux findITerm X] connect $fold_net
        $mux setLocation {*}[$best getLocation]
        $mux setPlacementStatus PLACED
        lappend ::eco_new $mux
        lappend ::eco_touched $enable $data_net
        set data_net $fold_net
        puts "ECO: [$standin getName] loads only while [lindex $wanted 1] is enabled ([$enable getName])"
    }
    untie_pin [$best findITerm D]
    [$best findITerm D] connect $data_net
    lappend ::eco_touched $data_net
    lassign [center $best] spare_x spare_y
    foreach pin {RESET_B SET_B} {
        set iterm [$standin findITerm $pin]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set net [nearest_copy $net $spare_x $spare_y]
        $iterm disconnect
        untie_pin [$best findITerm $pin]
        [$best findITerm $pin] connect $net
        lappend ::eco_touched $net
    }
    lappend ::eco_bindings [list [$standin getName] $master [$best getName] $spare_master]
    set ::eco_new [lsearch -all -inline -not -exact $::eco_new $standin]
    odb::dbInst_destroy $standin
    return $best
}
