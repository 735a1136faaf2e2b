# Port buffers, electrical and setup repair on placed wires

set start_db 3_3_place_global.odb
source [file dirname [info script]]/setup.tcl

# port buffers
# The ports are buffered after global placement. Buffered before it, the
# same netlist overflowed global routing at the mouth of the refinement
# channel, and buffered after it, it routed with room to spare.
# buffer_ports passes over ports under case analysis, so scan_en and
# test_mode get theirs by hand.
buffer_ports
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $port \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

estimate_parasitics -placement

# scan_en is held by case analysis in the functional SDC, and its tree is
# built only if repair_design is told to buffer such ports.
repair_limits
repair_timing -setup -setup_margin $setup_margin

write_stage 3_4_place_repair
