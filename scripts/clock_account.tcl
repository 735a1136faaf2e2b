# Account of each clock tree at one corner: where the clock pin stands
# against its sinks, the cells of each level, delay cells, the worst clock
# slews, each gate's level and arrival, the latest and earliest path
# stage by stage, and the SRAM clock pins against the flops that capture
# their read data.
#
# BUILD_DIR, CLOCK_STAGE (a stage behind the tree), CLOCK_CORNER and
# CLOCK_ACCOUNT (the report) come from the environment. A stage with
# extracted parasitics for the corner (<stage>.<corner>.spef) is timed on
# them, any other one on placement estimates, and the report says which.
# Run by `make report-clocks`.

source [file dirname [info script]]/../flow/settings.tcl
source $::env(LAYOUT_HOOKS)

set build_dir $::env(BUILD_DIR)
set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
set report $::env(CLOCK_ACCOUNT)
set pdk $::env(PDK_ROOT)/sky130A

read_liberty $pdk/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach name {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $build_dir/kit/${name}_TT_1p8V_25C.lib
}
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set spef $build_dir/$stage.$corner.spef
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
} else {
    extraction_rules $pdk/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
    estimate_parasitics -placement
    set parasitics "placement estimates"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set half_period [expr {[get_property [get_clocks core_clk] period] / 2.0}]

proc um {value} { expr {double($value) / $::dbu} }
proc center {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc arrival {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 0} { error "no pin $pin_name" }
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e9} { error "no arrival at $pin_name" }
    return $value
}
# A pin that the clock does not reach (behind a gate held off by case
# analysis, say) reads as -inf, and a cell delay from two of them is NaN.
proc timed {pin_name} {
    set value [get_property [get_pins $pin_name] arrival_max_rise]
    expr {[string is double -strict $value] && abs($value) < 1e9}
}
proc short {master} { regsub {^sky130_fd_sc_hd__} $master {} }
# routed length of a net, or the half perimeter of its pins before routing
proc wire_um {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { return [um [$wire getLength]] }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [pin_center $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [um [$box xMin]]
        lappend ys [um [$box yMin]]
    }
    if {[llength $xs] < 2} { return 0.0 }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

set out [open $report w]
puts $out "clock account of $stage at $corner, timed on $parasitics"
puts $out "net lengths are routed lengths, or half the perimeter of the pins where a net has no wires"

foreach clock {core_clk ring_clk} {
    # walk the tree from the port: cells pass the clock on, sinks end it
    set bterm [$block findBTerm $clock]
    set port_box [[lindex [$bterm getBPins] 0] getBBox]
    set port_at [list [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] \
        [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]]
    set cells {}
    set sinks {}
    set others {}
    set untimed {}
    array unset level
    array unset parent
    array unset out_net
    set front [list [list [$bterm getNet] 0 ""]]
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry net depth driver
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                set output [output_iterm $inst]
                if {![timed [$inst getName]/$pin] || ($output ne "" && [$output getNet] ne "NULL"
                        && ![timed [$inst getName]/[[$output getMTerm] getName]])} {
                    lappend untimed "[$inst getName]/$pin"
                    continue
                }
                if {[$master isBlock] || ([$master isSequential] && $pin eq "CLK"
                        && ($output eq "" || [[$output getMTerm] getName] ne "GCLK"))} {
                    lappend sinks [list $iterm $driver [expr {$depth}]]
                } elseif {$output ne "" && [$output getNet] ne "NULL"
                        && ($pin eq "A" || ($pin eq "CLK" && [[$output getMTerm] getName] eq "GCLK"))} {
                    set name [$inst getName]
                    set level($name) [expr {$depth + 1}]
                    set parent($name) $driver
                    set out_net($name) [$output getNet]
                    lappend cells $inst
                    lappend next [list [$output getNet] [expr {$depth + 1}] $name]
                } else {
                    lappend others "[$inst getName] ([short [$master getName]]/$pin)"
                }
            }
        }
        set front $next
    }

    # sinks and their arrivals
    set flops 0
    set macro_pins {}
    set xs {}
    set ys {}
    array unset sink_arrival
    foreach entry $sinks {
        lassign $entry iterm driver depth
        set inst [$iterm getInst]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set sink_arrival($name) [list [arrival $name] $driver $depth $iterm]
        lassign [pin_center $iterm] x y
        lappend xs $x
        lappend ys $y
        if {[[$inst getMaster] isBlock]} { lappend macro_pins $name } else { incr flops }
    }
    set gates [lsearch -all -inline -regexp [lmap inst $cells { short [[$inst getMaster] getName] }] {dlclkp}]
    set count [llength $sinks]
    set sorted_x [lsort -real $xs]
    set sorted_y [lsort -real $ys]
    set centroid [list [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]]
    set median [list [lindex $sorted_x [expr {$count / 2}]] [lindex $sorted_y [expr {$count / 2}]]]
    set far 0.0
    set near 1e9
    foreach x $xs y $ys {
        set d [distance $port_at [list $x $y]]
        if {$d > $far} { set far $d }
        if {$d < $near} { set near $d }
    }

    puts $out ""
    puts $out "== $clock"
    set port_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    puts $out [format "pin at (%.1f, %.1f) um on %s" {*}$port_at $port_layer]
    puts $out [format "sinks %d: %d flop clock pins, %d SRAM clock pins; %d clock gates inside the tree" \
        $count $flops [llength $macro_pins] [llength $gates]]
    puts $out [format "sinks span x %.1f to %.1f, y %.1f to %.1f um; centroid (%.1f, %.1f), median (%.1f, %.1f)" \
        [lindex $sorted_x 0] [lindex $sorted_x end] [lindex $sorted_y 0] [lindex $sorted_y end] {*}$centroid {*}$median]
    puts $out [format "pin to sinks (Manhattan): nearest %.1f um, centroid %.1f um, farthest %.1f um" \
        $near [distance $port_at $centroid] $far]
    if {[llength $others]} {
        puts $out "other loads on the tree: [llength $others], first [lrange $others 0 4]"
    }
    if {[llength $untimed]} {
        puts $out "loads without a clock arrival, left out: [llength $untimed], first [lrange $untimed 0 4]"
    }

    # macros that the tree reaches
    set macros {}
    foreach name $macro_pins {
        lassign [split $name /] macro pin
        dict lappend macros $macro $pin
    }
    dict for {macro pins} $macros {
        lassign [center [$block findInst $macro]] x y
        puts $out [format "macro %-28s %-10s at (%.0f, %.0f)" $macro [join [lsort $pins] ,] $x $y]
    }

    # levels
    puts $out ""
    puts $out "level  cells  fanout-1  masters                                   sinks here  mean cell  mean wire  mean net um"
    set max_level 0
    foreach inst $cells { if {$level([$inst getName]) > $max_level} { set max_level $level([$inst getName]) } }
    for {set l 1} {$l <= $max_level} {incr l} {
        set masters [dict create]
        set single 0
        set cell_delay 0.0
        set wire_delay 0.0
        set net_length 0.0
        set n 0
        foreach inst $cells {
            set name [$inst getName]
            if {$level($name) != $l} continue
            incr n
            dict incr masters [short [[$inst getMaster] getName]]
            set loads [expr {[llength [$out_net($name) getITerms]] - 1}]
            if {$loads == 1} { incr single }
            set input [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
            set output [[[output_iterm $inst] getMTerm] getName]
            set in_arrival [arrival $name/$input]
            set cell_delay [expr {$cell_delay + [arrival $name/$output] - $in_arrival}]
            if {$parent($name) ne ""} {
                set driver_out [[[output_iterm [$block findInst $parent($name)]] getMTerm] getName]
                set wire_delay [expr {$wire_delay + $in_arrival - [arrival $parent($name)/$driver_out]}]
            } else {
                set wire_delay [expr {$wire_delay + $in_arrival}]
            }
            set net_length [expr {$net_length + [wire_um $out_net($name)]}]
        }
        set here 0
        foreach {pin entry} [array get sink_arrival] { if {[lindex $entry 2] == $l} { incr here } }
        set list {}
        dict for {master number} $masters { lappend list "$number $master" }
        puts $out [format "%5d  %5d  %8d  %-40s  %10d  %9.3f  %9.3f  %11.1f" $l $n $single [join $list ", "] $here \
            [expr {$cell_delay / $n}] [expr {$wire_delay / $n}] [expr {$net_length / $n}]]
    }
    set depths [lsort -integer -unique [lmap {pin entry} [array get sink_arrival] { lindex $entry 2 }]]
    puts $out "tree cells [llength $cells]; sinks at depth [lindex $depths 0] to [lindex $depths end] cells"

    # Delay cells: the kit's delay cells, and a cell that drives one load
    # over less than delay_cell_wire um, which does no repeating (a
    # clkbuf_16 drives the 1.4 mm trunk unaided), so its delay only
    # balances the branch. What a sink's arrival would be without them
    # shows which branch sets the latency. The drivers that clock_tree.tcl
    # puts beside each gate and macro clock pin (clkgate*, clkmacro*) are
    # counted apart, because they are there for the edge at that pin.
    set delay_cell_wire 200.0
    array unset padding
    array unset gate_of
    set delay_cells 0
    set delay_total 0.0
    set drivers 0
    set driver_total 0.0
    foreach inst $cells {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set input [expr {[string match *dlclkp* $master] ? "CLK" : "A"}]
        set output [[[output_iterm $inst] getMTerm] getName]
        set own [expr {[arrival $name/$output] - [arrival $name/$input]}]
        set above [expr {$parent($name) eq "" ? 0.0 : $padding($parent($name))}]
        set gate_of($name) [expr {$parent($name) eq "" ? "" : $gate_of($parent($name))}]
        if {[string match *dlclkp* $master]} { set gate_of($name) $name }
        if {[regexp {^clk(macro|gate)} $name]} {
            set padding($name) $above
            incr drivers
            set driver_total [expr {$driver_total + $own}]
        } elseif {[regexp {__(dlygate|clkdlybuf)} $master] || (![string match *dlclkp* $master]
                && [llength [$out_net($name) getITerms]] == 2 && [wire_um $out_net($name)] < $delay_cell_wire)} {
            set padding($name) [expr {$above + $own}]
            incr delay_cells
            set delay_total [expr {$delay_total + $own}]
        } else {
            set padding($name) $above
        }
    }
    set bare {}
    foreach {pin entry} [array get sink_arrival] {
        lassign $entry at driver
        lappend bare [list $pin [expr {$at - $padding($driver)}] $padding($driver) $at]
    }
    set bare [lsort -real -index 1 $bare]
    puts $out [format "delay cells (one load, under %.0f um of wire): %d, %.3f ns in all" $delay_cell_wire $delay_cells $delay_total]
    puts $out [format "gate and macro pin drivers: %d, %.3f ns in all" $drivers $driver_total]
    lassign [lindex $bare end] pin without pad at
    puts $out [format "latest arrival without them: %.3f ns at %s (arrives %.3f ns, %.3f ns of delay cells)" \
        $without [string map {\\ {}} $pin] $at $pad]
    lassign [lindex $bare 0] pin without pad at
    puts $out [format "earliest arrival without them: %.3f ns at %s (arrives %.3f ns, %.3f ns of delay cells)" \
        $without [string map {\\ {}} $pin] $at $pad]

    # clock slew, worst at the sinks, at the gates and at the tree's other inputs
    set worst [dict create sinks {0.0 -} gates {0.0 -} tree {0.0 -}]
    foreach {pin entry} [array get sink_arrival] {
        set slew [get_property [get_pins $pin] slew_max_rise]
        if {$slew > [lindex [dict get $worst sinks] 0]} { dict set worst sinks [list $slew $pin] }
    }
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        set kind [expr {[string match *dlclkp* $master] ? "gates" : "tree"}]
        set pin [$inst getName]/[expr {$kind eq "gates" ? "CLK" : "A"}]
        set slew [get_property [get_pins $pin] slew_max_rise]
        if {$slew > [lindex [dict get $worst $kind] 0]} { dict set worst $kind [list $slew $pin] }
    }
    dict for {kind entry} $worst {
        lassign $entry slew pin
        puts $out [format "worst clock slew at the %-5s %.3f ns at %s" $kind $slew [string map {\\ {}} $pin]]
    }

    # clock gates and the sinks behind them
    set bare_latest 0.0
    set ungated 0
    foreach {pin entry} [array get sink_arrival] {
        if {$gate_of([lindex $entry 1]) ne ""} continue
        incr ungated
        set bare_latest [expr {max($bare_latest, [lindex $entry 0] - $padding([lindex $entry 1]))}]
    }
    puts $out [format "sinks behind no gate: %d, latest without delay cells %.3f ns" $ungated $bare_latest]
    foreach inst $cells {
        set name [$inst getName]
        if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
        set behind {}
        set bx {}
        set by {}
        set bare_latest 0.0
        foreach {pin entry} [array get sink_arrival] {
            if {$gate_of([lindex $entry 1]) ne $name} continue
            lappend behind [lindex $entry 0]
            set bare_latest [expr {max($bare_latest, [lindex $entry 0] - $padding([lindex $entry 1]))}]
            lassign [pin_center [lindex $entry 3]] x y
            lappend bx $x
            lappend by $y
        }
        set behind [lsort -real $behind]
        set bx [lsort -real $bx]
        set by [lsort -real $by]
        puts $out [format "gate %-28s %-9s level %2d at (%.0f, %.0f), CLK at %.3f ns; %4d sinks behind it at %.3f to %.3f ns, x %.0f to %.0f, y %.0f to %.0f um" \
            $name [short [[$inst getMaster] getName]] $level($name) {*}[center $inst] [arrival $name/CLK] \
            [llength $behind] [lindex $behind 0] [lindex $behind end] \
            [lindex $bx 0] [lindex $bx end] [lindex $by 0] [lindex $by end]]
        puts $out [format "     latest behind it without delay cells %.3f ns" $bare_latest]
    }

    # trunk: the cells from the pin to the first that drives more than one tree cell or sink
    set trunk {}
    set net [$bterm getNet]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { lappend loads $iterm } }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![info exists level([$inst getName])]} break
        lappend trunk $inst
        set net $out_net([$inst getName])
    }

    # latest and earliest sinks, stage by stage
    set order [lsort -real -index 1 [lmap {pin entry} [array get sink_arrival] { list $pin [lindex $entry 0] }]]
    lassign [lindex $order 0] earliest_pin earliest
    lassign [lindex $order end] latest_pin latest
    puts $out ""
    puts $out [format "arrivals: earliest %.3f ns at %s, latest %.3f ns at %s, spread %.3f ns" \
        $earliest [string map {\\ {}} $earliest_pin] $latest [string map {\\ {}} $latest_pin] [expr {$latest - $earliest}]]
    if {[llength $trunk]} {
        set trunk_end [lindex $trunk end]
        set trunk_out [[[output_iterm $trunk_end] getMTerm] getName]
        lassign [center $trunk_end] x y
        puts $out [format "trunk: %d cell(s) from the pin, to %s at (%.0f, %.0f), arrival at its output %.3f ns, then %d loads" \
            [llength $trunk] [$trunk_end getName] $x $y [arrival [$trunk_end getName]/$trunk_out] \
            [expr {[llength [$out_net([$trunk_end getName]) getITerms]] - 1}]]
    }
    set setting_pin [lindex $bare end 0]
    set shown [list latest $latest_pin earliest $earliest_pin]
    if {$setting_pin ne $latest_pin} { lappend shown "latest without delay cells" $setting_pin }
    foreach {what pin} $shown {
        lassign $sink_arrival($pin) sink_at driver depth sink_iterm
        set chain {}
        for {set name $driver} {$name ne ""} {set name $parent($name)} { set chain [linsert $chain 0 $name] }
        puts $out ""
        puts $out "$what path to [string map {\\ {}} $pin] ($depth cells)"
        puts $out "  stage                              cell          fanout  net um  hop um   wire ns   cell ns   arrival  delay cell"
        set previous_out 0.0
        set previous_at $port_at
        set wire_total 0.0
        set cell_total 0.0
        set hop_total 0.0
        foreach name $chain {
            set inst [$block findInst $name]
            set input [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
            set output [[[output_iterm $inst] getMTerm] getName]
            set in_at [arrival $name/$input]
            set out_at [arrival $name/$output]
            set here [pin_center [$inst findITerm $input]]
            set hop [distance $previous_at $here]
            set loads [expr {[llength [$out_net($name) getITerms]] - 1}]
            set above [expr {$parent($name) eq "" ? 0.0 : $padding($parent($name))}]
            puts $out [format "  %-34s %-13s %6d  %6.0f  %6.0f  %8.3f  %8.3f  %8.3f  %s" $name [short [[$inst getMaster] getName]] \
                $loads [wire_um $out_net($name)] $hop [expr {$in_at - $previous_out}] [expr {$out_at - $in_at}] $out_at \
                [expr {$padding($name) > $above ? "yes" : ""}]]
            set wire_total [expr {$wire_total + $in_at - $previous_out}]
            set cell_total [expr {$cell_total + $out_at - $in_at}]
            set hop_total [expr {$hop_total + $hop}]
            set previous_out $out_at
            set previous_at [pin_center [output_iterm $inst]]
        }
        set hop [distance $previous_at [pin_center $sink_iterm]]
        puts $out [format "  %-34s %-13s %6s  %6s  %6.0f  %8.3f  %8s  %8.3f" [string map {\\ {}} $pin] sink "" "" $hop \
            [expr {$sink_at - $previous_out}] "" $sink_at]
        set wire_total [expr {$wire_total + $sink_at - $previous_out}]
        set hop_total [expr {$hop_total + $hop}]
        puts $out [format "  total: cells %.3f ns (delay cells %.3f ns), wires %.3f ns (pin to sink %.0f um between pins, %.0f um straight)" \
            $cell_total $padding($driver) $wire_total $hop_total [distance $port_at [pin_center $sink_iterm]]]
    }

    # SRAM clock pins against the flops that capture their read data
    if {[llength $macro_pins]} {
        puts $out ""
        puts $out "SRAM clock pins and the flops that capture their read data (falling edge to next rising edge)"
        puts $out "  pin                              arrival  flops  flop arrival min/mean/max   flop - SRAM  worst slack"
        foreach name [lsort $macro_pins] {
            set sram_at [lindex $sink_arrival($name) 0]
            set paths [find_timing_paths -from [get_pins $name] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
            set flop_arrivals {}
            set worst ""
            foreach path $paths {
                set end_pin [get_property $path endpoint_clock_pin]
                if {$end_pin eq "" || $end_pin eq "NULL"} continue
                lappend flop_arrivals [get_property $end_pin arrival_max_rise]
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            if {[llength $flop_arrivals] == 0} {
                puts $out [format "  %-32s %7.3f  no timed read path" $name $sram_at]
                continue
            }
            set sorted [lsort -real $flop_arrivals]
            set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
            puts $out [format "  %-32s %7.3f  %5d  %7.3f %7.3f %7.3f   %+7.3f to %+7.3f  %8.3f" $name $sram_at \
                [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end] \
                [expr {[lindex $sorted 0] - $sram_at}] [expr {[lindex $sorted end] - $sram_at}] $worst]
        }
        puts $out [format "  (the read data leave the macro after its falling edge, %.2f ns before the capturing edge)" $half_period]
    }
}

# clock nets: layers of their wires and non-default rules
puts $out ""
puts $out "clock nets by rule"
set rules [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
    dict incr rules $rule_name
}
dict for {rule number} $rules { puts $out "  $rule: $number nets" }
close $out
puts "clock account: $report"
