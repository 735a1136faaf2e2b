# Functional ECO on the routed design, in metal only
#
# Sources the edit that eco/cones.py wrote, with stand-in cells for the new
# logic, frees the logic that no longer drives anything, and binds every
# stand-in and new register to a spare of the base (eco_bind.tcl). The
# changed connections are routed by the add-only routing step after it.

set start_db $::env(ECO_FROM).odb
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

set block [ord::get_db_block]
set db [ord::get_db]
set eco_prefix $::env(ECO_PREFIX)
set report_dir $build_dir/reports
file mkdir $report_dir

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

source [file dirname [info script]]/eco_bind.tcl

# edit helpers
set ::eco_new {}
set ::eco_registers {}
set ::eco_touched {}

proc eco_find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "ECO: no instance $name" }
    return $inst
}

proc eco_find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "ECO: no net $name" }
    return $net
}

proc eco_pin_net {inst pin} {
    set net [[[eco_find_inst $inst] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "ECO: $inst/$pin has no net" }
    return $net
}

proc eco_tie {level} {
    set inst [$::block findInst ${::eco_prefix}_tie]
    if {$inst eq "NULL"} {
        set inst [odb::dbInst_create $::block [eco_master sky130_fd_sc_hd__conb_1] ${::eco_prefix}_tie]
        lappend ::eco_new $inst
    }
    set iterm [$inst findITerm $level]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $::block ${::eco_prefix}_tie_[string tolower $level]]
    }
    return [$iterm getNet]
}

proc eco_cell {name master pins} {
    set inst [odb::dbInst_create $::block [eco_master $master] $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
        lappend ::eco_touched $net
    }
    lappend ::eco_new $inst
}

# A new register takes the clock leaf and scan chain of the nearest old
# register on its clock, once it is placed.
proc eco_register {name master clock candidates outputs} {
    set inst [odb::dbInst_create $::block [eco_master $master] [escaped $name]]
    foreach {pin net_name} $outputs {
        set net [$::block findNet $net_name]
        if {$net eq "NULL"} { set net [eco_net $net_name] }
        [$inst findITerm $pin] connect $net
        lappend ::eco_touched $net
    }
    lappend ::eco_new $inst
    lappend ::eco_registers [list $inst $clock $candidates]
}

proc eco_reconnect {inst_name pin net} {
    set iterm [[eco_find_inst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::eco_touched $old
    }
    $iterm connect $net
    lappend ::eco_touched $net
}

proc eco_drive_port {port net} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} { error "ECO: no port $port" }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set input [[$iterm getInst] findITerm A]
            if {$input eq "NULL"} { error "ECO: port $port is not driven by a buffer" }
            eco_reconnect [[$iterm getInst] getName] A $net
            return
        }
    }
    error "ECO: port $port has no driver"
}

# A removed cell stays as a spare, disconnected and tied.
proc eco_remove {inst_name} {
    free_cell [eco_find_inst $inst_name]
}

# loads that keep a driver alive: ports and inputs other than diodes
proc live_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

proc dead {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} { return 0 }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && [live_loads $net] > 0} { return 0 }
    }
    return [expr {$outputs > 0}]
}

set dead_before {}
foreach inst [$block getInsts] {
    if {[dead $inst]} { lappend dead_before [$inst getName] }
}



# the edit
source $::env(ECO_EDIT)

# logic left without loads
set removed 0
set work [lsort -unique $::eco_touched]
while {[llength $work]} {
    set next {}
    foreach net $work {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![dead $inst] || [$inst getName] in $dead_before || [$inst getName] in $::freed} continue
            foreach input [$inst getITerms] {
                set input_net [$input getNet]
                if {[$input isInputSignal] && $input_net ne "NULL" && ![$input_net isSpecial]} {
                    lappend next $input_net
                }
            }
            foreach output [$inst getITerms] {
                set output_net [$output getNet]
                if {![$output isOutputSignal] || $output_net eq "NULL"} continue
                foreach load [$output_net getITerms] {
                    if {[string match *__diode_* [[[$load getInst] getMaster] getName]]} {
                        free_cell [$load getInst]
                    }
                }
            }
            free_cell $inst
            incr removed
            break
        }
    }
    set work [lsort -unique $next]
}
puts "ECO: [llength $::eco_new] stand-in cells, $removed cells freed as unloaded"

# setup margin of the repair before routing, in ns
set eco_setup_margin 0.1

# net spans, in um, above which a new cell is sized up
set eco_medium_span 150
set eco_strong_span 400

# placement of new cells at the mean of the cells they connect to
# Nets with many pins, such as resets, would pull the cells to the middle
# of the die, so they are left out.
set placement_fanout 12
proc place_new_cells {} {
    set new_names [lmap inst $::eco_new { $inst getName }]
    set placed [dict create]
    for {set round 0} {$round < 4} {incr round} {
        foreach inst $::eco_new {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
                if {[llength [$net getITerms]] > $::placement_fanout} continue
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} continue
                    set other_name [$other_inst getName]
                    if {$other_name in $new_names && ![dict exists $placed $other_name]} continue
                    lassign [center $other_inst] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
            if {$count} {
                $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
                $inst setPlacementStatus PLACED
                dict set placed [$inst getName] 1
            }
        }
    }
    foreach inst $::eco_new {
        if {![dict exists $placed [$inst getName]]} { error "ECO: [$inst getName] connects to no placed cell" }
    }
}
place_new_cells

# scan chains: predecessor of each scan flop, through buffers, back to a
# flop or a scan input
proc scan_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[regexp {__sdf} [[$inst getMaster] getName]]} { return [list flop $inst] }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc chains {} {
    set next [dict create]
    foreach inst [$::block getInsts] {
        if {![regexp {__sdf} [[$inst getMaster] getName]]} continue
        set source [scan_source [[$inst findITerm SCD] getNet]]
        if {$source eq ""} { error "ECO: the scan input of [$inst getName] has no source" }
        lassign $source kind from
        set key [expr {$kind eq "port" ? $from : [$from getName]}]
        if {[dict exists $next $key]} { error "ECO: two scan flops follow $key, [[dict get $next $key] getName] and [$inst getName]" }
        dict set next $key $inst
    }
    set result {}
    for {set index 0} {$index < 8} {incr index} {
        set chain {}
        set key "scan_in\[$index\]"
        while {[dict exists $next $key]} {
            set inst [dict get $next $key]
            lappend chain $inst
            set key [$inst getName]
        }
        lappend result $chain
    }
    return $result
}

# New registers take spare flops. The new logic is then placed again
# around them, so that a cone follows the spare that it feeds.
# ECO_STANDINS_ONLY=1 places and sizes the stand-ins with the new registers
# as stand-ins too, where they would stand without spares, writes them to
# reports/standins.txt and stops before any binding: the pool of a trial
# base takes them (flow/spare_pool.py --standins).
set standins_only [expr {[info exists ::env(ECO_STANDINS_ONLY)] && $::env(ECO_STANDINS_ONLY)}]
foreach entry $::eco_registers {
    lassign $entry inst clock candidates
    if {$standins_only} {
        # clocked from the leaf of the nearest register that its clock
        # source clocks, so that its paths are timed with the tree's latency
        set wanted [clock_source [$block findNet [escaped $clock]]]
        lassign [center $inst] x y
        set leaf ""
        set best 0
        foreach other [$block getInsts] {
            if {![regexp {__sdf} [[$other getMaster] getName]] || ![dict exists $before [$other getName]]} continue
            set net [[$other findITerm CLK] getNet]
            if {$net eq "NULL" || [clock_source $net] ne $wanted} continue
            lassign [center $other] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$leaf eq "" || $distance < $best} {
                set leaf $net
                set best $distance
            }
        }
        if {$leaf eq ""} { error "ECO: no register clocked from $wanted for [$inst getName]" }
        [$inst findITerm CLK] connect $leaf
        record_standin $inst "[lindex [root_source $wanted] 1][expr {[lindex $wanted 0] eq "gate" ? ":gated" : ""}]"
    } else {
        bind_register $inst $clock
    }
}
place_new_cells

if {!$standins_only} {
    set index 0
    foreach chain [chains] {
        if {![llength $chain]} { error "ECO: chain $index is empty" }
        puts "chain $index: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
        incr index
    }
}

# Stand-ins that drive long nets take a stronger size before they are
# bound, because a bound spare can no longer be sized.
proc net_span {net} {
    set x_min 1e12
    set x_max -1e12
    set y_min 1e12
    set y_max -1e12
    foreach iterm [$net getITerms] {
        lassign [center [$iterm getInst]] x y
        set x_min [expr {min($x_min, $x)}]
        set x_max [expr {max($x_max, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set y_max [expr {max($y_max, $y)}]
    }
    expr {($x_max - $x_min + $y_max - $y_min) / double([$::block getDbUnitsPerMicron])}
}
set resized 0
foreach inst $::eco_new {
    set master [[$inst getMaster] getName]
    if {[regexp {__s?df|__conb} $master]} continue
    set span 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set span [expr {max($span, [net_span [$iterm getNet]])}]
        }
    }
    set sizes {}
    if {$span > $eco_strong_span} {
        set sizes {4 2}
    } elseif {$span > $eco_medium_span} {
        set sizes {2}
    }
    foreach size $sizes {
        set stronger [$db findMaster [regsub {_[0-9]+$} $master _$size]]
        if {$stronger ne "NULL" && [$stronger getName] ne $master} {
            $inst swapMaster $stronger
            incr resized
            break
        }
    }
}
puts "ECO: $resized new cells on long nets take a stronger size"

# The stand-ins are sized for setup on placement estimates while every
# cell of the base is kept as it is.
set kept {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} { lappend kept [$inst getName] }
}
set touched_names [lsort -unique [lmap net $::eco_touched { $net getName }]]
set_dont_touch [get_cells $kept]
estimate_parasitics -placement
repair_timing -setup -setup_margin $eco_setup_margin {*}[tool_options eco_repair_timing] -skip_buffering
unset_dont_touch [get_cells $kept]
set ::eco_new {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend ::eco_new $inst }
}
set ::eco_touched {}
foreach name $touched_names {
    set net [$block findNet $name]
    if {$net ne "NULL"} { lappend ::eco_touched $net }
}

# The stand-ins as the repair left them, written for a pool that
# follows this revision (flow/spare_pool.py --standins).
foreach inst $::eco_new {
    if {[regexp {__conb_|__sdf} [[$inst getMaster] getName]]} continue
    record_standin $inst -
}
set channel [open $report_dir/standins.txt w]
puts $channel "# stand-ins of $eco_prefix before binding: name cell x_um y_um clock anchors"
foreach record $::standin_records { puts $channel [format "%s %s %.3f %.3f %s %s" {*}$record] }
close $channel
if {$standins_only} {
    puts "ECO: [llength $::standin_records] stand-ins written to $report_dir/standins.txt, none bound"
    exit 0
}

# bind the stand-ins
# The cell with the least setup slack on placement estimates is bound
# first, each at the centre of what it connects to then, with stand-ins
# already bound standing at their spares. A cell within eco_critical_slack
# of the margin weighs a weaker spare as far off (choose_spare).
set eco_critical_slack 0.5
set order {}
foreach inst $::eco_new {
    lappend order [list $inst [cell_slack $inst] [$inst getName]]
}
set order [lsort -real -index 1 [lsort -index 2 $order]]
set critical 0
foreach entry $order {
    lassign $entry inst slack
    set master [[$inst getMaster] getName]
    if {[regexp {__conb_} $master]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {[$load getInst] ne $inst} { tie_pin $load }
            }
            $iterm disconnect
            forget_net $net
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
        continue
    }
    lassign [connection_centre $inst] x y
    set is_critical [expr {$slack < $eco_setup_margin + $eco_critical_slack}]
    incr critical $is_critical
    set spare [choose_spare $master $x $y $spare_reach_dbu $is_critical]
    if {$spare ne ""} {
        bind_cell $inst $spare
    } elseif {![bind_split $inst $x $y $spare_reach_dbu $is_critical]} {
        refuse $master $x $y $spare_reach_dbu
    }
}
puts "ECO: $critical stand-ins within $eco_critical_slack ns of the margin were bound first"

# Bound spares on the worst paths move to better spares of their family:
# up to eco_improve_rounds rounds over the worst eco_improve_paths end
# points, eco_improve_tries spares each, nearer the centre of the cell's
# connections and within eco_improve_reach um of it (improve_binding).
set eco_improve_rounds 4
set eco_improve_paths 60
set eco_improve_tries 4
set eco_improve_reach 150.0
set bound_spares {}
foreach binding $::eco_bindings {
    set spare [$block findInst [lindex $binding 2]]
    if {$spare ne "NULL" && ![regexp {__sdf} [[$spare getMaster] getName]]} { lappend bound_spares $spare }
}
improve_binding $bound_spares $eco_setup_margin $eco_improve_rounds $eco_improve_paths $eco_improve_tries $eco_improve_reach

set channel [open $report_dir/eco_bindings.rpt w]
puts $channel "# new cell, its cell, spare, spare's cell"
foreach binding $::eco_bindings { puts $channel $binding }
foreach name $::freed { puts $channel "freed $name [[[$block findInst $name] getMaster] getName]" }
close $channel

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} { error "ECO: $name is not a cell of the base" }
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} { incr moved }
}
if {$moved || [llength [$block getInsts]] != [dict size $before]} {
    error "ECO: $moved cells changed or moved, [llength [$block getInsts]] cells against [dict size $before]"
}
set nets [lsort -unique [lmap net $::eco_touched { $net getName }]]
puts "ECO: [llength $::eco_bindings] spares bound, [llength $::freed] cells freed, [llength $nets] nets touched"
write_stage $::env(ECO_TO)

