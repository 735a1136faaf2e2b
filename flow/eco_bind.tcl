# Spares of the base and their binding, for metal-only ECO steps
#
# A metal-only step makes its change with stand-in cells and then binds
# each stand-in to a free spare of its kind near its place. The stand-in
# gives the spare its connections and is deleted, so the layout keeps every
# cell, place and fill of the base and only connections change.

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

# Buffers and inverters of the clock kind serve as plain ones and back.
proc spare_family {master} {
    regsub {_[0-9]+$} $master {} family
    regsub {__clk(buf|inv)$} $family {__\1} family
    return $family
}
proc spare_drive {master} { if {[regexp {_([0-9]+)$} $master -> drive]} { return $drive }; return 0 }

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
set free_count 0
dict for {master insts} $::free_spares { incr free_count [llength $insts] }
puts "ECO: $free_count free spares of [dict size $::free_spares] kinds, [llength $::spare_ties] tie cells"

proc nearest_tie {x y level} {
    set best ""
    set best_distance 0
    foreach tie $::spare_ties {
        lassign [center $tie] tie_x tie_y
        set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $tie
            set best_distance $distance
        }
    }
    return [[$best findITerm $level] getNet]
}

# A pin leaves its net for the tie net of the nearest spare tie cell.
proc tie_pin {iterm} {
    set pin [[$iterm getMTerm] getName]
    set level [expr {$pin in {RESET_B SET_B} ? "HI" : "LO"}]
    lassign [center [$iterm getInst]] x y
    set net [nearest_tie $x $y $level]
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

# The clock source at the top of a gate: the port, or an outer gate.
proc root_source {source} {
    while {[lindex $source 0] eq "gate"} {
        set gate [$::block findInst [lindex $source 1]]
        set source [clock_source [[$gate findITerm CLK] getNet]]
    }
    return $source
}

proc bind_register {standin clock} {
    set clock_net [$::block findNet [escaped $clock]]
    if {$clock_net eq "NULL"} { error "ECO: no clock net $clock for [$standin getName]" }
    set wanted [clock_source $clock_net]
    set root [root_source $wanted]
    set master [[$standin getMaster] getName]
    lassign [center $standin] x y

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
    foreach pin {RESET_B SET_B} {
        set iterm [$standin findITerm $pin]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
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
