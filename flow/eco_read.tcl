# The ECO's spliced DEF back into a database

set start_def $::env(ECO_DEF)
source [file dirname [info script]]/setup.tcl

global_connect
check_placement -verbose
write_db $build_dir/$::env(ECO_TO).odb
