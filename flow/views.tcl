# Hand-off views of the final layout
#
# With VIEW_CORNER set, writes the Liberty model of that corner alone, since
# with several corners loaded the fast model takes the slow corner's
# clock-to-output delays, and the model's SDC of each mode at that corner.
# Without it, writes the SDC of the mode that SDC_FILE names, and in the
# functional mode the LEF abstract and netlist.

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

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# An output budget takes the reference register's early arrival for setup
# and its late one for hold. The model has no clock path in common with that
# register to credit, so its output checks come out pessimistic by the
# block's common-path credit.
proc write_model_sdc {block_sdc model_sdc} {
    set out [open $model_sdc w]
    puts $out "# [file tail $block_sdc] for the timing model at $::corner, budgets from the reference registers' clock arrival"
    foreach command [split [string map [list "\\\n" " "] [read_text $block_sdc]] "\n"] {
        if {[regexp {^\s*(#|$)} $command] || [regexp {^current_design\s} $command]} continue
        if {[regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $command \
                -> direction delay options pin ports]} {
            set side [expr {[regexp {(^| )-min( |$)} $options] ? "min" : "max"}]
            if {$direction eq "output"} { set side [expr {$side eq "min" ? "max" : "min"}] }
            set arrival [get_property [get_pins $pin] arrival_${side}_rise]
            if {$arrival eq "" || ![string is double $arrival]} { error "no clock arrival at $pin" }
            if {$direction eq "input"} {
                set delay [expr {$delay + $arrival}]
            } else {
                set delay [expr {$delay - $arrival}]
            }
            puts $out [format "set_%s_delay %.4f %s %s" $direction $delay $options $ports]
            continue
        }
        # The model's arcs are derated already.
        if {[regexp {get_(pins|cells|nets|lib_cells)\s} $command] || [regexp {^set_timing_derate\s} $command]} continue
        regsub { -library \S+} $command {} command
        puts $out $command
    }
    close $out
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

    # constraints of each mode for the model
    # The block's SDC counts the port budgets from a register's clock
    # arrival (-reference_pin), which the model does not contain. The model's
    # SDC adds that arrival at this corner to each delay instead, and leaves
    # out what names objects inside the block. The arrivals are taken with
    # the ports' drivers that the block's SDC sets.
    foreach line [split [read_text constraints/func.sdc] "\n"] {
        if {[regexp {^\s*set_driving_cell\s} $line]} { eval $line }
    }
    foreach mode {func shift} {
        write_model_sdc $view_dir/${design}_$mode.sdc $view_dir/${design}_${corner}_$mode.sdc
    }
    exit
}

# setup.tcl asks for the flow's thread count. No view depends on it, so the
# count of the command line is kept.
set command_threads [thread_count]
rename set_thread_count flow_set_thread_count
proc set_thread_count {count} { flow_set_thread_count $::command_threads }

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
