# Insertion delay and skew of each clock tree at one corner
#
# Reads a routed database with its extracted parasitics for one corner and
# measures the latest clock arrival at every register and macro clock pin.
# Fails when a clock's insertion delay or the spread of its arrivals is over
# the target in flow/settings.tcl.

source [file dirname [info script]]/../flow/settings.tcl

set build_dir $::env(BUILD_DIR)
set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
set report $::env(CLOCK_REPORT)
if {[info exists ::env(CLOCK_SKEW_TARGET)]} { set clock_skew_target $::env(CLOCK_SKEW_TARGET) }
set pdk $::env(PDK_ROOT)/sky130A

# one corner only, so that every arrival is of that corner
read_liberty $pdk/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach name {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $build_dir/kit/${name}_TT_1p8V_25C.lib
}
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $build_dir/$stage.$corner.spef

# arrivals
set out [open $report w]
puts $out [format "%-10s %-14s %6s %9s %9s %9s %s" clock corner sinks earliest latest spread result]
set failed 0
foreach clock {core_clk ring_clk} {
    set sinks [all_registers -clock $clock -clock_pins]
    if {[llength $sinks] == 0} { error "clock $clock has no register clock pins" }
    set earliest ""
    set latest ""
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || ![string is double $arrival]} {
            error "no arrival at [get_full_name $pin]"
        }
        if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival; set earliest_pin [get_full_name $pin] }
        if {$latest eq "" || $arrival > $latest} { set latest $arrival; set latest_pin [get_full_name $pin] }
    }
    set spread [expr {$latest - $earliest}]
    set result pass
    if {$latest > $clock_insertion_target || $spread > $clock_skew_target} {
        set result FAIL
        incr failed
    }
    puts $out [format "%-10s %-14s %6d %9.3f %9.3f %9.3f %s" $clock $corner [llength $sinks] $earliest $latest $spread $result]
    puts $out "           earliest $earliest_pin"
    puts $out "           latest   $latest_pin"
}
puts $out "targets: insertion delay at most $clock_insertion_target ns, spread at most $clock_skew_target ns"
close $out

if {$failed} {
    puts "clock tree: FAIL at $corner (see $report)"
    exit 1
}
puts "clock tree: pass at $corner"
