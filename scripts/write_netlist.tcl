# Netlist of a laid-out stage, without the cells that carry no logic

read_db $::env(NETLIST_DB)
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*} $::env(NETLIST_OUT)
