# Read-back of one revision's hand-off views, as the chip reads them

source [file dirname [info script]]/../flow/settings.tcl

set view_dir $::env(VIEW_DIR)
set step $::env(READ_STEP)
set out_dir $::env(READ_OUT)
set mode func
if {[info exists ::env(READ_MODE)]} { set mode $::env(READ_MODE) }
set label $step
if {$step eq "model"} { set label "$step $::env(READ_CORNER) $mode" }
if {$step eq "netlist"} { set label "$step $mode" }
set pdk $::env(PDK_ROOT)/sky130A
set cell_dir $pdk/libs.ref/sky130_fd_sc_hd
set sram_dir $pdk/libs.ref/sky130_sram_macros
set sram_names {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
file mkdir $out_dir

# Every read goes through read_view, which fails on a missing file, counts
# the warnings that the read prints and adds a line to the summary.
set summary [open $out_dir/read_views.txt a]
set last_warnings [dict create]
proc counted {command} {
    tee -variable text $command
    foreach {line id} [regexp -all -inline -line {^\[WARNING (\S+)\]} $text] {
        dict incr ::last_warnings $id
    }
    foreach {line message} [regexp -all -inline -line {^Warning: (.*?)\.?$} $text] {
        dict incr ::last_warnings "\"$message\""
    }
    return $text
}

proc read_view {path command} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "view missing or empty: $path"
    }
    counted [list {*}$command $path]
}

proc record {path counts} {
    set warnings [tcl::mathop::+ 0 {*}[dict values $::last_warnings]]
    set ids {}
    dict for {id count} $::last_warnings { lappend ids "$id x$count" }
    set line [format "%-26s %-34s %s; warnings %d" $::label [file tail $path] $counts $warnings]
    if {[llength $ids]} { append line " ([join $ids {, }])" }
    puts $line
    puts $::summary $line
    flush $::summary
    set ::last_warnings [dict create]
}

# A one-instance wrapper whose ports carry the block's pin names
proc write_wrapper {file top pins} {
    set order {}
    set widths [dict create]
    set directions [dict create]
    foreach {name direction} $pins {
        set bit -1
        if {![regexp {^(.+)\[(\d+)\]$} $name -> base bit]} { set base $name }
        if {![dict exists $widths $base]} {
            lappend order $base
            dict set widths $base $bit
            dict set directions $base $direction
        } elseif {$bit > [dict get $widths $base]} {
            dict set widths $base $bit
        }
    }
    set out [open $file w]
    puts $out "module $top ([join $order {, }]);"
    foreach base $order {
        set msb [dict get $widths $base]
        set range [expr {$msb >= 0 ? "\[$msb:0\] " : ""}]
        puts $out "  [dict get $directions $base] $range$base;"
    }
    set connections {}
    foreach base $order { lappend connections ".$base\($base\)" }
    puts $out "  $::design u_block ([join $connections {, }]);"
    puts $out "endmodule"
    close $out
}

# worst slack of the paths from and to the signal ports
proc port_slack {side {corner ""}} {
    set options [list -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {$corner ne ""} { lappend options -corner $corner }
    set worst ""
    foreach path [concat [find_timing_paths -from [all_inputs -no_clocks] {*}$options] \
                      [find_timing_paths -to [all_outputs] {*}$options]] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "no timed path at the ports ($side $corner)" }
    return [format %.3f $worst]
}

proc count_by {values} {
    set counts [dict create]
    foreach value $values { dict incr counts $value }
    set text {}
    dict for {value count} $counts { lappend text "$count $value" }
    return [join $text ", "]
}

# kit abstracts, for the layout tool's reads
proc read_kit_lefs {} {
    set tech_lef $::cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
    read_view $tech_lef read_lef
    record $tech_lef "[llength [[ord::get_db_tech] getLayers]] layers"
    set cell_lef $::cell_dir/lef/sky130_fd_sc_hd.lef
    read_view $cell_lef read_lef
    record $cell_lef "[llength [[[ord::get_db] findLib sky130_fd_sc_hd] getMasters]] cells"
}

if {$step eq "abstract"} {
    set lib $cell_dir/lib/sky130_fd_sc_hd__$slow_corner.lib
    read_view $lib read_liberty
    record $lib "[llength [get_lib_cells sky130_fd_sc_hd__$slow_corner/*]] cells at $slow_corner"
    set model $view_dir/${design}_$slow_corner.lib
    read_view $model read_liberty
    set model_pins {}
    foreach pin [get_lib_pins -of_objects [get_lib_cells ${design}_$slow_corner/$design]] {
        lappend model_pins [get_name $pin]
    }
    record $model "[llength $model_pins] pins, for the link of the abstract"
    read_kit_lefs
    set lef $view_dir/$design.lef
    read_view $lef read_lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} { error "$lef defines no macro $design" }
    set pins {}
    set pin_layers {}
    set types {}
    set supply_shapes 0
    foreach mterm [$master getMTerms] {
        lappend types [string tolower [$mterm getSigType]]
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend pins [$mterm getName] [string tolower [$mterm getIoType]]
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] { lappend pin_layers [[$box getTechLayer] getName] }
            }
        } else {
            foreach mpin [$mterm getMPins] { incr supply_shapes [llength [$mpin getGeometry]] }
        }
    }
    set obstruction_layers {}
    foreach box [$master getObstructions] { lappend obstruction_layers [[$box getTechLayer] getName] }
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    record $lef "macro $design [$master getType] $width x $height um, pins: [count_by $types];\
        signal pins on [count_by $pin_layers]; $supply_shapes supply shapes;\
        obstructions on [llength [lsort -unique $obstruction_layers]] layers"

    set lef_pins [lsort [dict keys $pins]]
    if {$lef_pins ne [lsort $model_pins]} {
        error "$lef and $model differ in their pins"
    }

    set wrapper $out_dir/abstract_wrapper.v
    write_wrapper $wrapper ${design}_chip $pins
    read_view $wrapper read_verilog
    counted [list link_design ${design}_chip]
    set block [[ord::get_db_block] findInst u_block]
    set connected 0
    foreach iterm [$block getITerms] {
        if {[$iterm getNet] ne "NULL"} { incr connected }
    }
    record $wrapper "linked ${design}_chip, 1 instance of [[$block getMaster] getName], $connected pins connected"
}

if {$step eq "netlist"} {
    define_corners $slow_corner $fast_corner
    foreach corner [list $slow_corner $fast_corner] {
        set lib $cell_dir/lib/sky130_fd_sc_hd__$corner.lib
        read_view $lib [list read_liberty -corner $corner]
        record $lib "[llength [get_lib_cells sky130_fd_sc_hd__$corner/*]] cells at $corner"
        foreach name $sram_names {
            set lib $sram_dir/lib/${name}_TT_1p8V_25C.lib
            read_view $lib [list read_liberty -corner $corner]
            record $lib "typical model, taken for $corner"
        }
    }
    read_kit_lefs
    foreach name $sram_names {
        read_view $sram_dir/lef/$name.lef read_lef
        record $sram_dir/lef/$name.lef "1 macro"
    }

    set netlist $view_dir/$design.v
    read_view $netlist read_verilog
    counted [list link_design $design]
    set instances [[ord::get_db_block] getInsts]
    set macros 0
    foreach inst $instances {
        if {[[$inst getMaster] isBlock]} { incr macros }
    }
    record $netlist "linked $design, [llength $instances] instances ($macros macros),\
        [llength [[ord::get_db_block] getNets]] nets, [llength [[ord::get_db_block] getBTerms]] ports"

    foreach corner [list $slow_corner $fast_corner] {
        set spef $view_dir/${design}_$corner.spef
        read_view $spef [list read_spef -corner $corner]
        # Outputs that drive nothing (antenna load gates, unused carries and
        # SRAM read bits) have no parasitics, so only the others count.
        sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
        set missing 0
        set open_outputs 0
        foreach {line pin_name} [regexp -all -inline -line {^\s+(\S+/\S+)\s*$} $annotation] {
            set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                incr open_outputs
            } else {
                incr missing
            }
        }
        if {![regexp {Found (\d+) unannotated} $annotation -> unannotated] || $unannotated != $missing + $open_outputs} {
            error "$spef: annotation report not understood"
        }
        if {$missing} { error "$spef: $missing drivers of connected nets have no parasitics" }
        record $spef "parasitics on every driver with a load at $corner, $open_outputs outputs without a load"
    }

    set sdc $view_dir/${design}_$mode.sdc
    read_view $sdc read_sdc
    set clocks [get_clocks *]
    counted [list check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]
    set setup [worst_slack -max -corner $slow_corner]
    set hold [worst_slack -min -corner $fast_corner]
    set ports {}
    foreach corner [list $slow_corner $fast_corner] {
        lappend ports "setup [port_slack max $corner], hold [port_slack min $corner] at $corner"
    }
    record $sdc "[llength $clocks] clocks, setup [format %.3f $setup] ns at $slow_corner,\
        hold [format %.3f $hold] ns at $fast_corner; at the ports [join $ports {; }]"

    # ports whose timing passes through an SRAM
    # The SRAMs have typical timing views only, so a model arc whose cone
    # reaches an SRAM pin is an estimate. The models are of the functional
    # mode, so the cones are traced there.
    if {$mode ne "func"} exit
    set through_sram {}
    set traced 0
    foreach port [all_inputs -no_clocks] {
        incr traced
        foreach pin [get_fanout -from $port -endpoints_only] {
            if {[get_property [get_property $pin instance] is_macro]} {
                lappend through_sram [get_full_name $port]
                break
            }
        }
    }
    foreach port [all_outputs] {
        incr traced
        foreach pin [get_fanin -to $port -startpoints_only] {
            if {[get_property $pin is_port]} continue
            if {[get_property [get_property $pin instance] is_macro]} {
                lappend through_sram [get_full_name $port]
                break
            }
        }
    }
    set out [open $out_dir/sram_ports.txt w]
    foreach name $through_sram { puts $out $name }
    close $out
    record $netlist "$traced signal ports traced, [llength $through_sram] with an SRAM in their cone"
}

if {$step eq "model"} {
    set corner $::env(READ_CORNER)
    set lib $cell_dir/lib/sky130_fd_sc_hd__$corner.lib
    read_view $lib read_liberty
    record $lib "[llength [get_lib_cells sky130_fd_sc_hd__$corner/*]] cells at $corner"
    set model $view_dir/${design}_$corner.lib
    read_view $model read_liberty
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {![llength $cell]} { error "$model has no cell $design" }
    set pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
        lappend pins [get_name $pin] [get_property $pin direction]
    }
    set wrapper $out_dir/model_wrapper_${corner}_$mode.v
    write_wrapper $wrapper ${design}_chip $pins
    read_view $wrapper read_verilog
    counted [list link_design ${design}_chip]
    set arcs [get_timing_edges -of_objects [get_cells u_block]]
    set delays 0
    foreach arc $arcs {
        if {[get_property $arc sense] ne "unknown"} { incr delays }
    }
    record $model "cell $design, [expr {[llength $pins] / 2}] pins, [llength $arcs] arc sets\
        ($delays delays, [expr {[llength $arcs] - $delays}] checks)"

    set sdc $view_dir/${design}_${corner}_$mode.sdc
    read_view $sdc read_sdc
    set clocks [get_clocks -quiet *]
    if {![llength $clocks]} { error "$sdc defines no clock on the model" }
    counted [list check_setup -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -loops]
    record $sdc "on the $corner model: [llength $clocks] clocks, setup [port_slack max], hold [port_slack min]"
}

if {$step eq "supplies"} {
    set lib $cell_dir/lib/sky130_fd_sc_hd__$slow_corner.lib
    read_view $lib read_liberty
    record $lib "[llength [get_lib_cells sky130_fd_sc_hd__$slow_corner/*]] cells at $slow_corner"
    foreach name $sram_names {
        set lib $sram_dir/lib/${name}_TT_1p8V_25C.lib
        read_view $lib read_liberty
        record $lib "typical model"
    }
    read_kit_lefs
    foreach name $sram_names {
        read_view $sram_dir/lef/$name.lef read_lef
        record $sram_dir/lef/$name.lef "1 macro"
    }
    set netlist $view_dir/$design.pg.v
    read_view $netlist read_verilog
    counted [list link_design $design]
    set block [ord::get_db_block]
    set supplies {}
    foreach name {VPWR VGND} {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$block findBTerm $name] eq "NULL"} { error "$netlist has no supply port $name" }
        lappend supplies "$name [llength [$net getITerms]] pins"
    }
    record $netlist "linked $design, [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports;\
        supplies [join $supplies {, }]"
}
