# Libraries, design and constraints for every layout stage

source [file dirname [info script]]/settings.tcl
source $::env(LAYOUT_HOOKS)

set build_dir $::env(BUILD_DIR)
set pdk $::env(PDK_ROOT)/sky130A
set cell_dir $pdk/libs.ref/sky130_fd_sc_hd
set sram_dir $pdk/libs.ref/sky130_sram_macros
set sram_names {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
# LAYOUT_THREADS of the make call sets the thread count, the settings' own
# count otherwise. Results repeat only at the same count.
if {[info exists ::env(LAYOUT_THREADS)]} { set threads $::env(LAYOUT_THREADS) }
set_thread_count $threads

# SRAM timing views
# The macros' Liberty limits address and mask pins to 0.04 ns, which no
# cell meets at the slow corner and which stops repair_design there. The
# flow reads a copy with the limit that the SDC names instead.
set sdc_file constraints/func.sdc
if {[info exists ::env(SDC_FILE)]} { set sdc_file $::env(SDC_FILE) }
set sdc_channel [open $sdc_file]
regexp {set sram_input_slew ([0-9.]+)} [read $sdc_channel] -> sram_input_slew
close $sdc_channel
set kit_dir $build_dir/kit
file mkdir $kit_dir
foreach name $sram_names {
    set in [open $sram_dir/lib/${name}_TT_1p8V_25C.lib]
    set out [open $kit_dir/${name}_TT_1p8V_25C.lib w]
    while {[gets $in line] >= 0} {
        regsub {^(\s*max_transition\s*:\s*)0\.04\s*;} $line "\\1$sram_input_slew ;" line
        puts $out $line
    }
    close $in
    close $out
}

# SRAM abstracts
# The macros' LEFs carry no antenna values, so the antenna check would pass
# long nets into their pins that break the rule in the GDS. The flow reads a
# copy that gives every input pin a gate area, and repair then protects them.
set sram_gate_area 0.06
foreach name $sram_names {
    set in [open $sram_dir/lef/$name.lef]
    set out [open $kit_dir/$name.lef w]
    while {[gets $in line] >= 0} {
        puts $out $line
        if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
            puts $out "      ANTENNAGATEAREA $sram_gate_area ;"
        }
    }
    close $in
    close $out
}

# cell abstracts
# The kit's LEF gives the diode's pin a gate area as well as its diffusion,
# which lowers the ratio of every net that a diode protects. Sign-off reads
# the diode as diffusion alone, so the flow reads a copy without that gate
# area and its antenna repair judges nets as sign-off does.
set in [open $cell_dir/lef/sky130_fd_sc_hd.lef]
set out [open $kit_dir/sky130_fd_sc_hd.lef w]
set macro ""
while {[gets $in line] >= 0} {
    regexp {^\s*MACRO\s+(\S+)} $line -> macro
    if {$macro eq "sky130_fd_sc_hd__diode_2" && [regexp {^\s*ANTENNAGATEAREA\s} $line]} continue
    puts $out $line
}
close $in
close $out

# corners
define_corners $slow_corner $fast_corner
foreach corner [list $slow_corner $fast_corner] {
    read_liberty -corner $corner $cell_dir/lib/sky130_fd_sc_hd__$corner.lib
    foreach name $sram_names {
        read_liberty -corner $corner $kit_dir/${name}_TT_1p8V_25C.lib
    }
}

# design
if {[info exists start_db]} {
    read_db $build_dir/$start_db
} else {
    read_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
    read_lef $kit_dir/sky130_fd_sc_hd.lef
    foreach name $sram_names {
        read_lef $kit_dir/$name.lef
    }
    if {[info exists start_def]} {
        read_def $start_def
    } else {
        read_verilog $build_dir/synth/synth.v
        link_design $design
    }
}

# constraints
read_sdc $sdc_file

# The SDC leaves the cells' own 1.5 ns slew limit in force. The flow holds
# every net to less, because the antenna cells that routing adds last land
# on the slowest nets and would break that limit at their own pins.
set_max_transition $max_slew [current_design]

# parasitics
# Estimates follow the kit's slow extraction rules, which set the setup
# paths. Hold at the fast corner is then read on slower wires, so repair
# keeps a hold margin.
extraction_rules $pdk/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
if {[info exists start_db] || [info exists start_def]} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
}

# cells
# and2_0 breaks the npc.2 spacing rule beside decap and some logic cells.
set_dont_use [list \
    sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* \
    sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__sdfbb* sky130_fd_sc_hd__sdfxbp* \
    sky130_fd_sc_hd__sdfrbp* sky130_fd_sc_hd__sdfsbp* \
    sky130_fd_sc_hd__edf* sky130_fd_sc_hd__df* \
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp* \
    sky130_fd_sc_hd__and2_0]

# A conb_1 tie cell that abuts some cells breaks the npc.2 rule, so it
# keeps a site free on each side in every legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# repair of slew, capacitance and wire length
# The SDC holds test_mode and scan_en by case analysis, which leaves their
# nets untimed, so that repair saw no slew on them while sign-off read it
# all the same: 1.29 ns at ss on a 1.7 mm test_mode net of trial base b9.
# Repair of these limits therefore runs with every port under case
# analysis timed as an input of the first clock, and the case analysis is
# set again after it.
proc repair_limits {} {
    set channel [open $::sdc_file]
    set cases [regexp -all -inline {set_case_analysis\s+([01])\s+\[get_ports\s+(\S+)\]} [read $channel]]
    close $channel
    set clock [lindex [all_clocks] 0]
    foreach {line value port} $cases {
        unset_case_analysis [get_ports $port]
        set_input_delay 0 -clock $clock [get_ports $port]
    }
    repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin -max_wire_length $::max_wire_length \
        {*}[tool_options repair_design]
    foreach {line value port} $cases {
        unset_input_delay -clock $clock [get_ports $port]
        set_case_analysis $value [get_ports $port]
    }
}

proc write_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}
