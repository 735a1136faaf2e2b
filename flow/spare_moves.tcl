# Spares follow the logic around them
#
# Sourced by the detailed placement stage. The spares stand where the
# first global placement put their anchors (flow/spare_plan.py), but the
# timing-driven placement after scan stitching places every other cell
# anew, and moved the cells of u_stage and u_regs by 150 to 200 um on the
# median (run r25), so that eco1 found no spare flop within reach of its
# new registers. Each cluster of spares, with its tie cell, moves on by the
# mean distance that its members' anchors moved, and is then legalized with
# the rest, so that the spares stay beside the logic they were planned for.

set plan_file $build_dir/spare_plan.txt
set channel [open $plan_file]
set members [dict create]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line name master x y orient kind tie domain anchor_x anchor_y anchors
    if {$kind eq "tie"} {
        dict lappend members $name [list $name "" "" ""]
        continue
    }
    dict lappend members $tie [list $name $anchor_x $anchor_y [split $anchors ,]]
}
close $channel

set core [$block getCoreArea]
set moved 0
set distances {}
dict for {tie entries} $members {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach entry $entries {
        lassign $entry name anchor_x anchor_y anchors
        if {$anchor_x eq ""} continue
        set x 0.0
        set y 0.0
        set found 0
        foreach anchor $anchors {
            set inst [$block findInst $anchor]
            if {$inst eq "NULL"} continue
            lassign [$inst getLocation] inst_x inst_y
            set x [expr {$x + $inst_x}]
            set y [expr {$y + $inst_y}]
            incr found
        }
        if {!$found} continue
        set sum_x [expr {$sum_x + $x / $found - $anchor_x}]
        set sum_y [expr {$sum_y + $y / $found - $anchor_y}]
        incr count
    }
    if {!$count} continue
    set dx [expr {round($sum_x / $count)}]
    set dy [expr {round($sum_y / $count)}]
    lappend distances [expr {(abs($dx) + abs($dy)) / double([$block getDbUnitsPerMicron])}]
    foreach entry $entries {
        set inst [$block findInst [lindex $entry 0]]
        if {$inst eq "NULL"} { error "spare moves: no spare [lindex $entry 0]" }
        lassign [$inst getLocation] x y
        set box [$inst getBBox]
        set x [expr {min(max($x + $dx, [$core xMin]), [$core xMax] - [$box getDX])}]
        set y [expr {min(max($y + $dy, [$core yMin]), [$core yMax] - [$box getDY])}]
        $inst setPlacementStatus PLACED
        $inst setLocation $x $y
        incr moved
    }
}
set distances [lsort -real $distances]
puts [format "spare moves: %d spares in %d clusters moved, by %.1f um on the median and %.1f um at most" \
    $moved [llength $distances] [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end]]
