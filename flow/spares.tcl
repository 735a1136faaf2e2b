# Spare cells of the base, on free sites of the first global placement

set start_db 3_1_place_first.odb
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set flow_dir [file dirname [info script]]
source $flow_dir/spare_ties.tcl
set plan_file $build_dir/spare_plan.txt

exec python3 $flow_dir/spare_plan.py --def $build_dir/3_1_place_first.def \
    --pool $flow_dir/$spare_pool_file \
    --lef $kit_dir/sky130_fd_sc_hd.lef {*}[lmap name $sram_names { string cat $kit_dir/$name.lef }] \
    --copies {*}$spare_copies --flop-copies $spare_flop_copies --fold-cells {*}$spare_fold_cells \
    --reserve-cells {*}$spare_reserve_cells --reserve-flops {*}$spare_reserve_flops \
    --reserve-share $spare_reserve_share \
    --regions {*}$spare_regions --cluster-pitch $spare_cluster_pitch \
    --row-height $row_height --macro-halo $macro_halo --tie-cell $spare_tie_cell --anchors $spare_anchors \
    --out $plan_file >@ stdout

set clock_nets [dict create]
foreach clock {core_clk ring_clk} {
    dict set clock_nets $clock [[$block findBTerm $clock] getNet]
}

# Inputs are tied as spare_ties.tcl says. Scan pins are left to the
# stitching, and the clock pin goes to the clock port's net, from which the
# clock tree stage joins each spare flop to an ungated leaf of its clock.
set channel [open $plan_file]
set counts [dict create]
set tie_nets {}
set ties {}
set placed {}
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line name master_name x y orient kind tie domain
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no cell $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict incr counts $kind

    if {$kind eq "tie"} {
        foreach pin {LO HI} {
            set net [odb::dbNet_create $block ${name}_[string tolower $pin]]
            [$inst findITerm $pin] connect $net
            lappend tie_nets $net
        }
        $inst setDoNotTouch 1
        lappend ties $inst
        continue
    }
    lappend placed [list $inst $kind $tie $domain]
}
close $channel

foreach entry $placed {
    lassign $entry inst kind tie domain
    set box [$inst getBBox]
    set near {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin in {SCD SCE}} continue
        if {$pin eq "CLK"} {
            $iterm connect [dict get $clock_nets $domain]
            continue
        }
        lassign [spare_tie_choice $iterm] level rank
        if {$rank == 0} {
            set tie_inst [$block findInst $tie]
        } else {
            if {![llength $near]} {
                set near [ties_by_distance [lsearch -all -inline -not -exact $ties [$block findInst $tie]] \
                    [$box xCenter] [$box yCenter] 2]
            }
            set tie_inst [lindex $near [expr {$rank - 1}]]
        }
        $iterm connect [[$tie_inst findITerm $level] getNet]
    }
    if {$kind ne "flop"} { $inst setDoNotTouch 1 }
}
foreach net $tie_nets { $net setDoNotTouch 1 }
global_connect
puts "spares: [dict get $counts tie] tie cells, [dict get $counts cell] cells, [dict get $counts flop] flops"

write_stage 3_1_spares
