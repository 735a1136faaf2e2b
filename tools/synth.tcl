# Synthesis of apricot_tnr with gatesyn: gatesyn tools/synth.tcl OUT_DIR [EXTRA_RTL..]

set top apricot_tnr
set out_dir [lindex $argv 0]
set extra_rtl [lrange $argv 1 end]
set pdk $::env(PDK_ROOT)/sky130A
set sram_names {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
file mkdir $out_dir

# sources
# design.json lists the files in reading order once it exists. Until then
# the top goes last. Stand-in units given on the command line replace the
# files of the same name.
if {[file exists design.json] && ![llength $extra_rtl]} {
    set channel [open design.json]
    set text [read $channel]
    close $channel
    regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> file_list
    set rtl [regexp -all -inline {[^",\s]+} $file_list]
} else {
    set rtl {}
    set stand_ins [lmap path $extra_rtl { file tail $path }]
    foreach path [lsort [glob rtl/*.v]] {
        if {$path ne "rtl/$top.v" && [file tail $path] ni $stand_ins} { lappend rtl $path }
    }
    set rtl [concat $rtl $extra_rtl [list rtl/$top.v]]
}
puts "reading [llength $rtl] files: $rtl"

# libraries
set_thread_count 8
read_lef -tech $pdk/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach name $sram_names {
    read_lef $pdk/libs.ref/sky130_sram_macros/lef/$name.lef
}
read_liberty $pdk/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach name $sram_names {
    read_liberty $pdk/libs.ref/sky130_sram_macros/lib/${name}_TT_1p8V_25C.lib
}

# cells
# Scan flops are left to the swap after the floorplan, and flops without
# a scan twin are barred, so that every register can be swapped. and2_0
# breaks the npc.2 spacing rule beside decap and some logic cells.
set_dont_use [list \
    sky130_fd_sc_hd__and2_0 \
    sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* \
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* \
    sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfxbp* \
    sky130_fd_sc_hd__dfrbp* sky130_fd_sc_hd__dfsbp* \
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp* \
    sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*]

# registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$rtl
link_design $top

# constraints
read_sdc -read_dir /opt/signoff constraints/func.sdc

# The clock gates are placed in the RTL (u_gate of tnr_clock_gate), and
# one that the constants of a mode hold open must stay for the tree.
set_dont_touch [get_cells -hierarchical *.u_gate]

synthesize

# results
write_netlist -flat $out_dir/synth.v
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt
report_wns > $out_dir/synth_wns.rpt
report_tns >> $out_dir/synth_wns.rpt
write_register_record -flat $out_dir/synth_registers.tsv
