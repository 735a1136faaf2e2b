# Apricot-TNR, functional mode

# clocks
create_clock -name core_clk -period 11.9 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# Test mode is off in operation, so the resets and SRAM selects are live.
set_case_analysis 0 [get_ports test_mode]
# The chains do not shift in operation.
set_case_analysis 0 [get_ports scan_en]

# interfaces
set axi_inputs [get_ports {m_axi_arready m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid
                           m_axi_awready m_axi_wready m_axi_bid* m_axi_bresp* m_axi_bvalid}]
set axi_outputs [get_ports {m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arvalid m_axi_rready
                            m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awvalid
                            m_axi_wdata* m_axi_wlast m_axi_wvalid m_axi_bready}]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# AXI4 manager
set_input_delay {*}$core_outside -max 7.7 $axi_inputs
set_input_delay {*}$core_outside -min 0.0 $axi_inputs
set_output_delay {*}$core_outside -max 7.7 $axi_outputs
set_output_delay {*}$core_outside -min 0.0 $axi_outputs

# frame handshake
set_input_delay {*}$core_outside -max 5.4 [get_ports seq_start]
set_input_delay {*}$core_outside -min 0.0 [get_ports seq_start]
set_output_delay {*}$core_outside -max 5.4 [get_ports seq_done]
set_output_delay {*}$core_outside -min 0.0 [get_ports seq_done]

# register ring
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# scan ports
# With scan_en at 0 the scan pins carry nothing in operation, and their
# budgets hold in shift mode only. One core period bounds them here, so
# that the chain ends stay constrained.
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] 11.9
# As above, for the chain outputs.
set_max_delay -ignore_clock_latency -to [get_ports scan_out*] 11.9

# resets
# Both resets assert asynchronously and are released through a
# synchronizer in their own domain, so the pins need only a bound to the
# synchronizers' clear pins.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] 5.0
# An asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ring and core crossings
# Every path from ring_clk to core_clk ends at a two-flop synchronizer or
# at a word that the request and acknowledge handshake holds stable. One
# core period bounds the skew between the bits of a word.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 11.9
# The status word and acknowledge go back the same way, bounded alike.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 11.9
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# As above, in the other direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs come with a typical view only, so they take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# SRAM inputs
# The macros' Liberty limits their address and mask pins to 0.04 ns, which
# no cell meets at ss_100C_1v60. A buf_8 holds 0.10 ns into 30 fF there,
# so that is their limit. The timer takes slew limits only on the design,
# ports and clocks, so the layout flow writes this value into its run-time
# copy of the SRAM Liberty in place of 0.04.
set sram_input_slew 0.10

# design slew
# The timer takes a slew limit only on the design, ports and clocks, so the
# SRAM pins listed for sign-off are held to this design limit, and the
# layout flow holds them to sram_input_slew itself. The cells' own
# Liberty limit is 1.5 ns.
set_max_transition 1.0 [current_design]
