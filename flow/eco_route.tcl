# Scratch route of the ECO branch nets on met1 to met3

source [file dirname [info script]]/settings.tcl
source $::env(LAYOUT_HOOKS)
if {[info exists ::env(LAYOUT_THREADS)]} { set threads $::env(LAYOUT_THREADS) }
set_thread_count $threads

set scratch_def $::env(ECO_SCRATCH_DEF)
set routed_def $::env(ECO_ROUTED_DEF)
set drc_report $::env(ECO_DRC_REPORT)

# libraries
# ECO_LEFS names the LEFs when it is set. Otherwise they are the flow's own,
# the PDK's tech LEF and the build's run-time copies of the cell and SRAM
# abstracts, which setup.tcl writes to the kit folder.
if {[info exists ::env(ECO_LEFS)]} {
    set lefs $::env(ECO_LEFS)
} else {
    set kit_dir $::env(BUILD_DIR)/kit
    set lefs [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
        $kit_dir/sky130_fd_sc_hd.lef \
        $kit_dir/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
        $kit_dir/sky130_sram_1kbyte_1rw1r_32x256_8.lef]
}
foreach lef $lefs {
    read_lef $lef
}
read_def $scratch_def

# route
# Every wire of the base is special wiring in the scratch design, so the
# router keeps it as fixed metal and wires only the branch and new nets.
# With every wire of the base held, a crowded place can leave the global
# router short of room on met1 to met3 where the detailed router, which
# sees the free tracks themselves, still finds a way: the global route may
# end with overflow, and the violations that the detailed route leaves are
# counted below. The report of an earlier run goes first, so that a route
# that stops writes none.
file delete -force $drc_report
set eco_top_layer met3
set_routing_layers -signal $min_routing_layer-$eco_top_layer
global_route -allow_congestion
# With all metal around fixed, the router may find no way into a pin that
# the base route reached between tracks, unless it may leave the tracks.
# Antennas are cured with metal alone, since no cell may be added.
detailed_route -output_drc $drc_report \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $eco_top_layer \
    -or_seed $seed {*}[tool_options eco_detailed_route]
write_def $routed_def

# violations
# The router writes the report even when it is clean, so a missing report
# means the count cannot be trusted.
if {![file exists $drc_report]} {
    puts "eco route: FAIL, the router wrote no violation report $drc_report"
    exit 1
}
set drc_channel [open $drc_report]
set drc_text [read $drc_channel]
close $drc_channel
set violations [regexp -all -line {^\s*violation type:} $drc_text]

# A branch meets the held metal of its own net only in the scratch design,
# where the two are apart. Such a violation is left to the splice, which
# checks that the net's own metal covers it in the spliced design.
# A slit that the prune left inside the metal of one held net is left to
# the splice too, which closes it with a patch where the net's metal bounds
# it on two sides (eco_route.py, held_slits).
set own_violations 0
set slit_violations 0
foreach {block kind sources} [regexp -all -inline -line {violation type: *(.*)\n\s*srcs: *(.*)$} $drc_text] {
    set names [lsort [lsearch -all -inline -not -exact [regexp -all -inline {\S+} $sources] net:]]
    if {[llength $names] == 2 && [string match net:* [lindex $names 0]]
        && [lindex $names 1] in [list "[lindex $names 0]__eco" "[lindex $names 0]__join"]} {
        incr own_violations
    } elseif {[llength $names] == 1 && [string match net:* [lindex $names 0]]
              && ![regexp {__(eco|join)$} [lindex $names 0]]
              && [string trim $kind] in {{Metal Spacing} {Min Hole} {Min Width}}} {
        incr slit_violations
    }
}
puts "eco route: $violations violations left, $own_violations of them between a branch and its own net,\
    $slit_violations within one held net"
set own_violations [expr {$own_violations + $slit_violations}]
if {$violations > $own_violations} {
    puts "eco route: FAIL, the router left [expr {$violations - $own_violations}] violations, see $drc_report"
    exit 1
}
