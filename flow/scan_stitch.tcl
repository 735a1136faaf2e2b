# Scan stitch by location: seven chains on core_clk, one on ring_clk

set start_db 3_1_spares.odb
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set core_chains 7

# clock domain of a flop, traced back through clock gates and buffers to
# a port
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} { set next $input; break }
        }
        if {$next eq ""} { return "" }
        set net [$next getNet]
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set domains [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![regexp {__sdf} [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        error "[$inst getName] is clocked from '$port', which has no chain"
    }
    dict lappend domains $port $inst
}
puts "scan flops: core_clk [llength [dict get $domains core_clk]], ring_clk [llength [dict get $domains ring_clk]]"

# One chain runs north along the west half of its stripe and back south
# along the east half, so that it starts and ends near the scan pins on
# the south edge.
proc chain_order {flops} {
    set placed [lmap inst $flops { list $inst {*}[center $inst] }]
    set placed [lsort -integer -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set north [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
    lmap entry [concat $north $south] { lindex $entry 0 }
}

proc stripes {flops count} {
    set placed [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[center $inst] }]]
    set size [expr {int(ceil(double([llength $placed]) / $count))}]
    set result {}
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
        lappend result [lmap entry [lrange $placed $first [expr {$first + $size - 1}]] { lindex $entry 0 }]
    }
    return $result
}

set chains [lmap stripe [stripes [dict get $domains core_clk] $core_chains] { chain_order $stripe }]
lappend chains [chain_order [dict get $domains ring_clk]]
if {[llength $chains] != 8} { error "[llength $chains] chains instead of 8" }

# A chain that ends on a synchronizer's first stage would put a
# metastable flop on its scan output, so such a last flop changes place
# with the nearest other flop of its chain. Both synchronizers name that
# register stage1.
proc first_stage {inst} { regexp {\.stage1(\[|\$|$)} [$inst getName] }

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
for {set index 0} {$index < 8} {incr index} {
    set chain [lindex $chains $index]
    set other [expr {[llength $chain] - 1}]
    while {$other >= 0 && [first_stage [lindex $chain $other]]} { incr other -1 }
    if {$other < 0} { error "chain $index holds only synchronizer stages" }
    set tail [lindex $chain end]
    lset chain end [lindex $chain $other]
    lset chain $other $tail

    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_enable
        set previous [net_of [$inst findITerm Q] "scan_chain${index}_[$inst getId]"]
    }

    # the scan output's port buffer, or the port, takes the last Q
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set moved 0
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set input [$driver findITerm A]
        if {$input ne "NULL"} {
            $input disconnect
            $input connect $previous
            set moved 1
        }
    }
    if {!$moved} {
        set bterm [$block findBTerm "scan_out\[$index\]"]
        foreach iterm [$out_net getITerms] { $iterm disconnect }
        $bterm disconnect
        $bterm connect $previous
    }
    puts "chain $index: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}

# tie cells and nets left without loads
foreach inst [$block getInsts] {
    if {![regexp {__conb_} [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set used 1
        }
    }
    if {!$used} { odb::dbInst_destroy $inst }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}

write_stage 3_2_scan_stitch
