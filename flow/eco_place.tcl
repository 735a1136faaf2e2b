# Functional ECO on the routed design with new cells (ECO method "cells")
#
# Sources the edit that eco/cones.py wrote, removes the logic that no longer
# drives anything, puts new registers on the clock leaf and into the scan
# chain of their nearest register, places the new cells among the locked
# old ones and routes the nets that changed. This is release 1.2's ECO
# stage. It adds and sizes cells, so a revision made this way changes the
# base layers and every metal mask; the spares of the base stay unused.

set start_db $::env(ECO_FROM).odb
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

set block [ord::get_db_block]
set db [ord::get_db]
set eco_prefix $::env(ECO_PREFIX)
set report_dir $build_dir/reports
file mkdir $report_dir

remove_fillers
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# edit helpers
set ::eco_new {}
set ::eco_registers {}
set ::eco_touched {}
proc escaped {name} { string map {[ \\[ ] \\]} $name }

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

proc eco_net {name} { odb::dbNet_create $::block [escaped $name] }

proc eco_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "ECO: no cell $name" }
    return $master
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

# A removed scan flop leaves its chain: the flops that its output fed,
# straight or through the shift mode's hold buffers, take its scan input.
proc scan_followers {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next_nets {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[regexp {__sdf} $master]} {
                    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} { lappend found $iterm }
                } elseif {[regexp {__(buf|clkbuf|dlygate|clkdlybuf|dlymetal)} $master]} {
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next_nets [$output getNet] }
                    }
                }
            }
        }
        set nets $next_nets
    }
    return $found
}

proc eco_remove {inst_name} {
    set inst [eco_find_inst $inst_name]
    if {[regexp {__sdf} [[$inst getMaster] getName]]} {
        set chain_in [[$inst findITerm SCD] getNet]
        foreach follower [scan_followers [[$inst findITerm Q] getNet]] {
            if {[$follower getInst] eq $inst} continue
            lappend ::eco_touched [$follower getNet]
            $follower disconnect
            $follower connect $chain_in
            puts "ECO: [[$follower getInst] getName] takes the scan input of removed [$inst getName]"
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend ::eco_touched [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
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
            if {![dead $inst] || [$inst getName] in $dead_before} continue
            foreach input [$inst getITerms] {
                set input_net [$input getNet]
                if {$input_net ne "NULL" && ![$input_net isSpecial]} {
                    lappend next $input_net
                    lappend ::eco_touched $input_net
                }
            }
            foreach output [$inst getITerms] {
                set output_net [$output getNet]
                if {![$output isOutputSignal] || $output_net eq "NULL"} continue
                foreach load [$output_net getITerms] {
                    if {[string match *__diode_* [[[$load getInst] getMaster] getName]]} {
                        odb::dbInst_destroy [$load getInst]
                        incr removed
                    }
                }
            }
            odb::dbInst_destroy $inst
            incr removed
            break
        }
    }
    set work [lsort -unique $next]
}
puts "ECO: [llength $::eco_new] cells added, $removed cells removed as unloaded"

# setup margin of the repair before routing, in ns
set eco_setup_margin 0.1

# net spans, in um, above which a new cell is sized up
set eco_medium_span 150
set eco_strong_span 400

# placement of new cells at the mean of the cells they connect to
# Nets with many pins, such as resets, would pull the cells to the middle
# of the die, so they are left out.
set placement_fanout 12
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# Cells named in FIXED keep their places and serve as anchors.
proc place_new_cells {fixed} {
    set new_names [lmap inst $::eco_new { $inst getName }]
    set placed [dict create]
    foreach name $fixed { dict set placed $name 1 }
    for {set round 0} {$round < 4} {incr round} {
        foreach inst $::eco_new {
            if {[$inst getName] in $fixed} continue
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
place_new_cells {}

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
        if {[dict exists $next $key]} { error "ECO: two scan flops follow $key" }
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

foreach entry $::eco_registers {
    lassign $entry inst clock candidates

    # A new register must sit on a leaf of the clock it has in the changed
    # netlist, a gate's or the port's. Under another gate it could miss a
    # load while that gate's enable is low.
    set clock_net [$block findNet [escaped $clock]]
    if {$clock_net eq "NULL"} { error "ECO: no clock net $clock for [$inst getName]" }
    set wanted [clock_source $clock_net]
    foreach name $candidates {
        set other [$block findInst $name]
        if {$other eq "NULL"} continue
        set source [clock_source [[$other findITerm CLK] getNet]]
        if {$source ne $wanted} {
            error "ECO: refused $name as the clock leaf of [$inst getName]: its clock comes from $source, the new register's from $wanted"
        }
    }
    puts "ECO: [$inst getName] clocked from $wanted, [llength $candidates] candidate leaves agree"
    lassign [center $inst] x y
    set best ""
    set best_distance 0
    foreach name $candidates {
        set other [$block findInst $name]
        if {$other eq "NULL"} continue
        lassign [center $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "ECO: no register shares the clock of [$inst getName]" }
    foreach pin {CLK SCE} {
        [$inst findITerm $pin] connect [[$best findITerm $pin] getNet]
    }
    # The new flop goes ahead of its neighbour in the chain, on the same
    # clock leaf, so the shift between them has no skew.
    set scan_in [$best findITerm SCD]
    set chain_net [$scan_in getNet]
    $scan_in disconnect
    [$inst findITerm SCD] connect $chain_net
    $scan_in connect [[$inst findITerm Q] getNet]
    $inst setLocation {*}[$best getLocation]
    lappend ::eco_touched $chain_net [[$inst findITerm Q] getNet]
    puts "ECO: [$inst getName] on [[[$best findITerm CLK] getNet] getName], ahead of [$best getName] in its chain"
}

# The registers have moved to their leaves, so the new logic is placed
# again around them. Placed before, it followed their first places, and a
# cone could end half a millimetre from the register that drives it.
place_new_cells [lmap entry $::eco_registers { [lindex $entry 0] getName }]

set index 0
foreach chain [chains] {
    if {![llength $chain]} { error "ECO: chain $index is empty" }
    puts "chain $index: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    incr index
}

# New cells that drive long nets take a stronger size, so that the repair
# after routing has fewer slow nets to buffer.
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

# The new logic is timed and repaired on placement estimates before it is
# routed, since repair after routing only sizes and buffers. The old cells
# are kept as they are, so only the new logic changes.
set kept {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} { lappend kept [$inst getName] }
}
set touched_names [lsort -unique [lmap net $::eco_touched { $net getName }]]
# With ECO_KEEP_PLACES set (a revision's ECO_KEEP_PLACES in the Makefile),
# the old cells are locked through the repair too: its rebuilt and resized
# cells then find room without moving an old one.
set keep_places [expr {[info exists ::env(ECO_KEEP_PLACES)] && $::env(ECO_KEEP_PLACES)}]
set locked {}
proc lock_old_cells {} {
    set ::locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::locked $inst
        }
    }
}
if {$keep_places} { lock_old_cells }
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

# legalization with the old cells locked
if {!$keep_places} { lock_old_cells }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets on new cells and nets whose pins changed lose their wires.
set rerouted {}
foreach inst $::eco_new {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend rerouted $net }
    }
}
foreach net $::eco_touched {
    if {![$net isSpecial]} { lappend rerouted $net }
}
set rerouted [lsort -unique $rerouted]
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# nets that lost all their pins
set emptied 0
foreach net $rerouted {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr emptied
    }
}
puts "ECO: [expr {[llength $rerouted] - $emptied}] nets routed again, $emptied emptied nets removed"
global_route -end_incremental

detailed_route -output_drc $report_dir/eco_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -or_seed $seed
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose
write_stage $::env(ECO_TO)

set violations 0
if {[file exists $report_dir/eco_route_drc.rpt]} {
    set drc_channel [open $report_dir/eco_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $drc_channel]]
    close $drc_channel
}
puts "ECO route: $violations violations left"
