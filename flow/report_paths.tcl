# Worst setup paths of a stage at the slow corner, one line each

set start_db [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "3_5_place_detail.odb"}]
source [file dirname [info script]]/setup.tcl
if {[regexp {^[4-9]_} $start_db]} {
    set ::clock_tree_built 1
    read_sdc $sdc_file
}
estimate_parasitics [expr {[regexp {^5_} $start_db] ? "-global_routing" : "-placement"}]

report_wns -max
report_tns -max
puts [format "%-8s %-9s %5s  %-60s %s" slack group cells startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 \
                      -sort_by_slack -corner $slow_corner -path_group core_clk] {
    set points [get_property $path_end points]
    set instances {}
    foreach point $points {
        set pin [get_property $point pin]
        lappend instances [get_full_name [get_property $pin instance]]
    }
    puts [format "%8.3f %-9s %5d  %-60s %s" [get_property $path_end slack] \
        [get_property [get_property $path_end endpoint_clock] full_name] \
        [llength [lsort -unique $instances]] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
