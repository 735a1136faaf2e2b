# Timing-driven global placement of the stitched netlist

set start_db 3_2_scan_stitch.odb
source [file dirname [info script]]/setup.tcl

global_placement -timing_driven -density $place_density {*}[tool_options global_placement]

write_stage 3_3_place_global
