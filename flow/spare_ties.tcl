# Tie net of a spare's input pin
#
# Resets and sets are tied high, so that a spare flop shifts in its scan
# chain, and other inputs low, to the nearest spare tie cell. A full
# adder's A, B and CIN lie 0.34 um apart from each other, and where two of
# them shared a tie net the router put their mcons 0.17 um apart, against
# the 0.19 um that the rule asks (ct.2, 16 times on full adders in trial
# base b8), without flagging it; with A and CIN alike on one net it was
# once still so (trial base b9), and xor2_2's A and B did the same three
# times on trial base b15. The inputs of the cells in
# spare_split_tie_cells therefore each take a net of their own: in the
# order of their names, low and high of the nearest tie cell, then low and
# high of the next nearest. Other cells keep all inputs on one net, since
# a foreign tie net beside a pin closed 132 spares to the add-only route
# where 50 were closed with one (trial bases b9 and b8).

# {level rank}: the tie cell's output, and which tie cell by distance
proc spare_tie_choice {iterm} {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {RESET_B SET_B}} { return {HI 0} }
    set inst [$iterm getInst]
    regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} cell
    regsub {_[0-9]+$} $cell {} family
    if {$family ni $::spare_split_tie_cells} { return {LO 0} }
    set inputs {}
    foreach other [$inst getITerms] {
        if {[$other isInputSignal]} { lappend inputs [[$other getMTerm] getName] }
    }
    set index [lsearch -exact [lsort $inputs] $pin]
    return [list [expr {$index % 2 ? "HI" : "LO"}] [expr {$index / 2}]]
}

# the tie cells of a list nearest a point, nearest first
proc ties_by_distance {ties x y count} {
    set ranked {}
    foreach tie $ties {
        set box [$tie getBBox]
        lappend ranked [list [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}] [$tie getName] $tie]
    }
    lmap entry [lrange [lsort -integer -index 0 [lsort -index 1 $ranked]] 0 [expr {$count - 1}]] { lindex $entry 2 }
}
