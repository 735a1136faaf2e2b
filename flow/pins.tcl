# Pin placement by interface, sourced after the floorplan and after the first placement

# Each interface goes to the edge that its logic faces: AXI reads above the
# banks, AXI writes above the output staging, ring and handshake at the
# west, ring output at the east, clocks, resets and test at the south.
proc port_names {args} {
    set names {}
    foreach pattern $args {
        foreach port [get_ports -quiet $pattern] { lappend names [get_full_name $port] }
    }
    return $names
}

proc macro_edges {wrapper} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^$wrapper\[./\]" [$inst getName]]} {
            set box [$inst getBBox]
            return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
        }
    }
    error "no macro under $wrapper"
}

set pin_block [ord::get_db_block]
set die_width [expr {double([[$pin_block getDieArea] dx]) / [$pin_block getDbUnitsPerMicron]}]
set read_west [lindex [macro_edges u_bank0] 0]
set read_east [lindex [macro_edges u_bank1] 1]
set write_west [expr {$read_east + $macro_spacing}]
set write_east [expr {$die_width - $macro_edge_margin}]

set_io_pin_constraint -region top:$read_west-$read_east \
    -pin_names [port_names m_axi_ar* m_axi_r*]
set_io_pin_constraint -region top:$write_west-$write_east \
    -pin_names [port_names m_axi_aw* m_axi_w* m_axi_b*]
set_io_pin_constraint -region left:* \
    -pin_names [port_names seq_* ring_in_* ring_clk ring_rst_n]
set_io_pin_constraint -region right:* -pin_names [port_names ring_out_*]
set_io_pin_constraint -region bottom:* \
    -pin_names [port_names core_clk core_rst_n scan_* test_mode]
# Each AXI channel keeps its pins together, as its flops are placed. The
# database keeps the groups, so they are given at the floorplan only.
set channel_groups {}
foreach channel [expr {[info exists start_db] ? {} : {ar r aw w b}}] {
    lappend channel_groups -group_pins [port_names m_axi_${channel}id* m_axi_${channel}addr* \
        m_axi_${channel}len* m_axi_${channel}data* m_axi_${channel}resp* m_axi_${channel}last \
        m_axi_${channel}valid m_axi_${channel}ready]
}

# Release 1.2 keeps release 1.1's footprint, so with a pin file every pin
# takes its place from there, fixed, and the placer above is not run.
set pin_file [file dirname [info script]]/$pin_places_file
if {$pin_places_file ne "" && [file exists $pin_file]} {
    set pin_count 0
    set channel [open $pin_file]
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        lassign $line name layer x0 y0 x1 y1
        set bterm [$pin_block findBTerm $name]
        if {$bterm eq "NULL"} { error "pins: no port $name for $pin_file" }
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set bpin [odb::dbBPin_create $bterm]
        set dbu [$pin_block getDbUnitsPerMicron]
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
            [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        $bpin setPlacementStatus FIRM
        incr pin_count
    }
    close $channel
    set signal_ports [llength [lsearch -all -inline -not -regexp [lmap port [get_ports *] { get_full_name $port }] {^(VPWR|VGND)$}]]
    if {$pin_count != $signal_ports} { error "pins: $pin_count places in $pin_file for $signal_ports ports" }
    puts "pins: $pin_count pins placed from $pin_file"
} else {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
        -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks {*}$channel_groups
}
