# Hand-off views of the final layout
#
# With VIEW_CORNER set, writes the Liberty model of that corner alone, since
# with several corners loaded the fast model takes the slow corner's
# clock-to-output delays. Without it, writes the SDC of the mode that
# SDC_FILE names, and in the functional mode the LEF abstract and netlist.

source [file dirname [info script]]/settings.tcl

set build_dir $::env(BUILD_DIR)
set view_dir $::env(VIEW_DIR)
set stage $::env(VIEW_STAGE)
set pdk $::env(PDK_ROOT)/sky130A
file mkdir $view_dir

# constraints
# The model must not count the ports' driving cell into its arcs, so it is
# written from a copy of the SDC without set_driving_cell.
proc read_constraints {sdc_file copy_file} {
    set in [open $sdc_file]
    set out [open $copy_file w]
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*set_driving_cell\s} $line]} continue
        puts $out $line
    }
    close $in
    close $out
    set ::clock_tree_built 1
    read_sdc $copy_file
}

if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    read_liberty $pdk/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    foreach name {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
        read_liberty $build_dir/kit/${name}_TT_1p8V_25C.lib
    }
    read_db $build_dir/$stage.odb
    read_constraints constraints/func.sdc $view_dir/model_$corner.sdc
    read_spef $build_dir/$stage.$corner.spef
    write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
    file delete $view_dir/model_$corner.sdc
    exit
}

set start_db $stage.odb
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set mode [file rootname [file tail $sdc_file]]

# constraints of the mode as the tree left them, without the sign-off helper
write_sdc -map_hpins $view_dir/${design}_$mode.sdc
if {$mode ne "func"} exit

# abstract and netlist
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $view_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $view_dir/$design.pg.v
