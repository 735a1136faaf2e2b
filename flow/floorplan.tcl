# Floorplan: outline, macros, blockages, taps and pins

source [file dirname [info script]]/setup.tcl

# outline
if {[info exists ::env(CORE_ROWS)]} { set core_rows $::env(CORE_ROWS) }
if {[info exists ::env(CORE_SITES)]} { set core_sites $::env(CORE_SITES) }
floorplan_rows $site $core_rows $core_sites $core_margin

make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40
snap_tracks
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
puts "core $core_width x $core_height um at ($core_x, $core_y)"

# macros by wrapper name
proc macro_of {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^$wrapper\[./\]" [$inst getName]]} {
            return $inst
        }
    }
    error "no macro under $wrapper"
}

proc macro_size {wrapper} {
    set master [[macro_of $wrapper] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Macros sit on whole sites and rows from the core origin, so that rows
# beside them are cut cleanly and no short row piece is left.
proc snap_x {x up} {
    global site_width
    expr {($up ? ceil($x / $site_width - 1e-6) : floor($x / $site_width + 1e-6)) * $site_width}
}
proc snap_y {y up} {
    global row_height
    expr {($up ? ceil($y / $row_height - 1e-6) : floor($y / $row_height + 1e-6)) * $row_height}
}

lassign [macro_size u_bank0] bank_width bank_height
lassign [macro_size u_ctile] small_width small_height

# window banks, 2x2 at the west around the refinement channel
set upper_y [snap_y [expr {$core_height - $bank_north_margin - $bank_height}] 0]
set lower_y [snap_y [expr {$upper_y - $bank_channel - $bank_height}] 0]
set west_x [snap_x $macro_edge_margin 1]
set east_x [snap_x [expr {$west_x + $bank_width + $bank_column_gap}] 1]
set macro_places [dict create \
    u_bank0 [list $west_x $upper_y] u_bank1 [list $east_x $upper_y] \
    u_bank2 [list $west_x $lower_y] u_bank3 [list $east_x $lower_y]]

# current tile and decimated window below the lower banks
set small_y [snap_y $macro_edge_margin 1]
set dwin_x [snap_x [expr {$west_x + $small_width + $macro_spacing}] 1]
dict set macro_places u_ctile [list $west_x $small_y]
dict set macro_places u_dwin [list $dwin_x $small_y]

# output staging in the north-east corner
set ostage_x [snap_x [expr {$core_width - $macro_edge_margin - $bank_width}] 0]
set ostage_y [snap_y [expr {$core_height - $macro_edge_margin - $bank_height}] 0]
dict set macro_places u_ostage [list $ostage_x $ostage_y]

set orientations [dict merge $bank_orientations $other_orientations]
dict for {wrapper place} $macro_places {
    lassign $place x y
    set inst [macro_of $wrapper]
    place_macro -macro_name [$inst getName] \
        -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
        -orientation [dict get $orientations $wrapper] -exact
    $inst setPlacementStatus FIRM
    puts [format "%-9s %-32s %8.2f %8.2f %s" $wrapper [$inst getName] $x $y [dict get $orientations $wrapper]]
}

# channel blockages
# The placer fills the narrow channels between side-by-side macros. Soft
# blockages keep logic out and still let repair put buffers there, for the
# address pins that face each other across them.
proc macro_box {wrapper} {
    set box [[macro_of $wrapper] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}
foreach {west east} {u_bank0 u_bank1 u_bank2 u_bank3 u_ctile u_dwin} {
    lassign [macro_box $west] west_x0 west_y0 west_x1 west_y1
    lassign [macro_box $east] east_x0 east_y0 east_x1 east_y1
    create_blockage -soft -region [list $west_x1 [expr {max($west_y0, $east_y0)}] \
        $east_x0 [expr {min($west_y1, $east_y1)}]]
}

# taps
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
source [file dirname [info script]]/pins.tcl

write_stage 2_1_floorplan
