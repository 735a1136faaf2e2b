# Apricot-TNR, scan shift and capture at 25 MHz

# clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
# Test mode holds both resets inactive and every SRAM deselected, so scan
# controls every flop.
set_case_analysis 1 [get_ports test_mode]

# interfaces
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_inputs [get_ports {m_axi_arready m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid
                             m_axi_awready m_axi_wready m_axi_bid* m_axi_bresp* m_axi_bvalid seq_start}]
set core_outputs [get_ports {m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arvalid m_axi_rready
                              m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awvalid
                              m_axi_wdata* m_axi_wlast m_axi_wvalid m_axi_bready seq_done}]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# scan chains 0 to 6 on core_clk
set_input_delay {*}$core_outside -max 20.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 20.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

# scan chain 7 on ring_clk
set_input_delay {*}$ring_outside -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# scan enable, read in both domains
set_input_delay {*}$core_outside -max 20.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$ring_outside -max 20.0 [get_ports scan_en] -add_delay
set_input_delay {*}$ring_outside -min 0.0 [get_ports scan_en] -add_delay

# functional pins
# The tester drives and samples the functional pins at the shift rate, so
# they take half a shift period on their own clock, as the scan pins do.
set_input_delay {*}$core_outside -max 20.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 20.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# resets
# Test mode holds every clear pin inactive, so the reset pins reach no
# timed path and take no constraint here.

# ring and core crossings
# Capture crosses between the domains as in operation. Every path from
# ring_clk to core_clk ends at a synchronizer or at a word held stable by
# the handshake, and 11.9 ns bounds the skew between the bits of a word.
# Only register-to-register paths are bounded, because the scan pins are
# timed against both clocks at the shift rate.
set ring_registers [all_registers -clock ring_clk]
set core_registers [all_registers -clock core_clk]
set_max_delay -ignore_clock_latency -from $ring_registers -to $core_registers 11.9
# The status word and acknowledge go back the same way, bounded alike.
set_max_delay -ignore_clock_latency -from $core_registers -to $ring_registers 11.9
# The crossings are built for unrelated clocks and capture relies on no
# phase between them, so a hold check across them means nothing.
set_false_path -hold -from $ring_registers -to $core_registers
# As above, in the other direction.
set_false_path -hold -from $core_registers -to $ring_registers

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
