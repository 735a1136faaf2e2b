# First global placement, for scan stitching and pin placement by location

set start_db 2_3_scan_swap.odb
source [file dirname [info script]]/setup.tcl

global_placement -skip_io -density $place_density {*}[tool_options global_placement]
source [file dirname [info script]]/pins.tcl

write_stage 3_1_place_first
