# Scan swap: every flop takes its scan twin, scan pins left open

set start_db 2_2_pdn.odb
source [file dirname [info script]]/setup.tcl

# The twins have two more pins, which dbInst swapMaster refuses, so each
# flop is made again under its own name, with its nets and its group.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df(xtp|rtp|stp|rtn))_(\d)$} $name -> kind - size]} continue
    set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$size]
    if {$twin eq "NULL"} { error "[$inst getName]: $name has no scan twin" }
    set inst_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend nets [[$iterm getMTerm] getName] $net }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    if {$group ne "NULL"} { $group addInst $flop }
    incr swapped
}
puts "scan swap: $swapped flops"

# any other register would stay out of the chains
set unscanned {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![regexp {__s(df|dlclkp)} [$master getName]]} {
        lappend unscanned "[$inst getName] ([$master getName])"
    }
}
if {[llength $unscanned]} {
    error "[llength $unscanned] registers have no scan twin, first [lrange $unscanned 0 4]"
}

global_connect
write_stage 2_3_scan_swap
