# Apricot-TNR, the specification's limits for the block
kind = "block"
kit = "sky130hd"

# ceiling: twice the planned 37,000 placed cells
cells = 74000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# each SRAM macro is taken at 4 mW for static IR drop
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 11.9
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

# scan shift runs every clock at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

# AXI4 manager: 7.7 ns outside, 4.2 ns inside, ready included
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 7.7]
output_ns = [0.0, 7.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# start and done handshake with the scan sequencer
[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# register ring, on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# scan ports at the 25 MHz shift clock
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# one tile every 256 core cycles in steady state
[[goal]]
figure = "bench_tile_cycles"
max = 256

# the seven macros: five 32x512 (683.1 x 416.54 um) and two 32x256 (479.78 x 397.5 um)
[[goal]]
figure = "macro_area_um2"
min = 1804000

# the 3:2 outline at 45 to 46% utilization of the areas placed at RTL freeze
# (880,323 um2 of cells and taps, 1,804,117 um2 of macros), with a 10 um core spacing
[[goal]]
figure = "die_area_um2"
min = 5935000
max = 6066000
