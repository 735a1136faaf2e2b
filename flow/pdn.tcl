# Power grid: met1 rails, met4 and met5 straps, a ring around each SRAM

set start_db 2_1_floorplan.odb
source [file dirname [info script]]/setup.tcl

# supplies
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# standard cell grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap_width -pitch $met4_pitch \
    -offset [expr {$met4_pitch / 2}]
add_pdn_stripe -grid core_grid -layer met5 -width $strap_width -pitch $met5_pitch \
    -offset [expr {$met5_pitch / 2}]
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM rings
# Each ring is drawn on met3 and met4 so that the core's met5 straps pass
# over the macro and its ring. They land on the ring and on the macro's
# met4 supply pins alike, since pdngen puts no core strap on a layer that
# a macro grid uses.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells {sky130_sram_.*} \
    -grid_over_boundary
add_pdn_ring -grid sram_grid -layers {met3 met4} -widths $macro_ring_width \
    -spacings $macro_ring_spacing -core_offsets $macro_ring_offset
add_pdn_connect -grid sram_grid -layers {met3 met4}
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen
check_power_grid -net VPWR
check_power_grid -net VGND

write_stage 2_2_pdn
