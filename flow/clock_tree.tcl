# Clock trees built from the gates up, sourced by cts.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_location {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc net_loads {net} {
    lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
}

proc is_clock_gate {inst} {
    if {[[$inst getMaster] isBlock]} { return 0 }
    set cell [lindex [get_lib_cells -of_objects [get_cells [$inst getName]]] 0]
    get_property $cell is_clock_gate
}

# Records every gate behind NET in gate_depth, with the number of gates on
# its way from the clock pin.
proc find_gates {net depth} {
    foreach load [net_loads $net] {
        set inst [$load getInst]
        if {[is_clock_gate $inst]} {
            set ::gate_depth($inst) $depth
            find_gates [output_net $inst] [expr {$depth + 1}]
        }
    }
}

# register and macro clock pins behind NET, through gates
proc sinks_behind {net} {
    set found {}
    foreach load [net_loads $net] {
        set inst [$load getInst]
        if {[is_clock_gate $inst]} {
            lappend found {*}[sinks_behind [output_net $inst]]
        } else {
            lappend found $load
        }
    }
    return $found
}

proc insert_driver {cell iterm name} {
    set inst [$iterm getInst]
    set driver [insert_buffer -buffer_cell $cell -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
        -location [pin_location $iterm] -buffer_name $name -net_name $name]
    [output_net [$::block findInst [get_full_name $driver]]] setSigType CLOCK
}

# gates
array set gate_depth {}
set root_nets {}
foreach clock [get_clocks *] {
    set root_net [[$block findBTerm [get_full_name [get_property $clock sources]]] getNet]
    lappend root_nets [$root_net getName]
    find_gates $root_net 1
}
set clock_nets $root_nets
foreach inst [array names gate_depth] { lappend clock_nets [[output_net $inst] getName] }

# Each gate goes to the centroid of the sinks behind it, so that its own
# tree stays short and the trunk carries the clock to it.
foreach inst [array names gate_depth] {
    set sinks [sinks_behind [output_net $inst]]
    set x 0.0
    set y 0.0
    foreach iterm $sinks {
        lassign [pin_location $iterm] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    set count [llength $sinks]
    place_inst -name [$inst getName] -location [list [expr {$x / $count}] [expr {$y / $count}]]
}

# pin drivers
# A gate hung from a trunk net saw up to 0.37 ns of slew at ss, and an
# SRAM clock pin at the end of its leaf wire 0.30 ns. Each gate
# and SRAM clock pin gets a driver of its own beside it, and the builder
# takes the driver input as the sink and counts the time behind it.
foreach inst [array names gate_depth] {
    insert_driver $clock_gate_driver [$inst findITerm CLK] clkgate
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [lsearch -exact $clock_nets [$net getName]] < 0} continue
        insert_driver $clock_macro_driver $iterm clkmacro
    }
}
detailed_placement

# The builder resizes the trees behind the gates while it builds the trunk,
# and it takes plain buffers for that unless they are barred. A buf_16 has
# almost twice the input load of a clkbuf_16 and slows the gate output.
set plain_buffers [get_lib_cells sky130_fd_sc_hd__buf_*]
set_dont_use $plain_buffers

# trees behind the gates, innermost first
set deepest 0
foreach inst [array names gate_depth] { set deepest [expr {max($deepest, $gate_depth($inst))}] }
for {set depth $deepest} {$depth >= 1} {incr depth -1} {
    set nets {}
    foreach inst [array names gate_depth] {
        if {$gate_depth($inst) == $depth} { lappend nets [[output_net $inst] getName] }
    }
    clock_tree_synthesis -clk_nets $nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
        {*}[tool_options clock_tree_synthesis]
}

# The trunks come last. The builder takes each gate driver as a sink that
# is late by the tree behind it, and balances the trunk against it.
clock_tree_synthesis -clk_nets $root_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
    {*}[tool_options clock_tree_synthesis]

unset_dont_use $plain_buffers

# Trim
# The builder leaves some leaves 0.2 to 0.3 ns before the mean arrival of
# their clock on placement estimates, and routing widens that by about
# 0.15 ns. A leaf whose earliest sink comes more than clock_trim_margin
# before the mean gets a clock_trim_cell in front, unless that would make
# its latest sink the latest of the clock. Repair must leave these cells,
# which it would take for stray buffers.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
set trim_cells {}
foreach pass {1 2 3} {
    set added 0
    foreach clock [get_clocks *] {
        set sum 0.0
        set count 0
        array unset leaf_earliest
        array unset leaf_latest
        foreach pin [all_registers -clock $clock -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            set sum [expr {$sum + $arrival}]
            incr count
            set leaf [[[[$block findITerm [get_full_name $pin]] getNet] getFirstOutput] getInst]
            set name [$leaf getName]
            if {![info exists leaf_earliest($name)] || $arrival < $leaf_earliest($name)} { set leaf_earliest($name) $arrival }
            if {![info exists leaf_latest($name)] || $arrival > $leaf_latest($name)} { set leaf_latest($name) $arrival }
        }
        set mean [expr {$sum / $count}]
        set latest [tcl::mathfunc::max {*}[lmap name [array names leaf_latest] { set leaf_latest($name) }]]
        set earliest [tcl::mathfunc::min {*}[lmap name [array names leaf_earliest] { set leaf_earliest($name) }]]
        puts [format "trim pass %d, %s: mean %.3f ns, sinks %.3f to %.3f ns" $pass [get_name $clock] $mean $earliest $latest]
        foreach name [array names leaf_earliest] {
            if {$leaf_earliest($name) > $mean - $clock_trim_margin} continue
            if {$leaf_latest($name) + $clock_trim_delay > $latest} continue
            set leaf [$block findInst $name]
            set input [$leaf findITerm A]
            if {[is_clock_gate $leaf] || $input eq "NULL"} continue
            set cell [insert_buffer -buffer_cell $clock_trim_cell -load_pins [get_pins $name/A] \
                -location [pin_location $input] -buffer_name clktrim -net_name clktrim]
            set cell [$block findInst [get_full_name $cell]]
            [output_net $cell] setSigType CLOCK
            lappend trim_cells [$cell getName]
            incr added
        }
    }
    puts "trim pass $pass: $added cells"
    if {!$added} break
    detailed_placement
    estimate_parasitics -placement
}
if {[llength $trim_cells]} { set_dont_touch $trim_cells }
