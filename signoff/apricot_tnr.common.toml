# Modes, scan, crossings and port settings shared by the block and its ECOs

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

# Bit 1 of a response alone tells an error (SLVERR, DECERR) from OKAY and
# EXOKAY, and the block makes no exclusive access.
[[allow]]
what = "unread_input"
names = ["m_axi_bresp[0]", "m_axi_rresp[0]"]
reason = "bit 0 of a response only tells EXOKAY from OKAY and SLVERR from DECERR, and both pairs are handled alike"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets released through their own synchronizers; the ring reset has a second one on core_clk for the core-side flops of the crossings, which the core reset leaves alone"


# The SRAM Liberty limits address and mask pins to 0.04 ns, which no
# sky130_fd_sc_hd driver meets at the slow corner; strong drivers hold the
# SDC's 0.10 ns there instead.
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the macros' 0.04 ns input transition is below what any library cell drives at ss; held to the SDC's 0.10 ns"

# ports that the specification's limits leave without a driver
[[timing.port]]
name = "core_*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "ring_clk"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "test_mode"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# The tester drives and samples every pin at the shift rate.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[crossing]]
scheme = "synchroniser"
from = ["u_seq.cfg_req", "u_regs.ack_ring", "u_regs.status_toggle"]
reason = "settings request, its acknowledge and the status toggle, each through a two-flop tnr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.comm_base", "u_regs.comm_tiles_x", "u_regs.comm_tiles_y", "u_regs.comm_no_prior", "u_regs.comm_match_shift", "u_regs.comm_grain_scale", "u_regs.comm_table"]
reason = "the committed set is held while the ring side acknowledges, and the core copy loads only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_held"]
reason = "the status word is loaded at a frame end and held until the next one, and nothing on its way in has an asynchronous core reset, so a core reset never changes it; the ring side takes it after the synchronized toggle, which flips with the load. The ring reset clears the word and the ring side together"

# Power and its parts are recorded with every run, without bounds: the
# release targets are judged in the run records.
[[goal]]
figure = "power_mw"

[[goal]]
figure = "clock_power_mw"

[[goal]]
figure = "sequential_power_mw"

[[goal]]
figure = "combinational_power_mw"

[[goal]]
figure = "macro_power_mw"

[[goal]]
figure = "leakage_power_mw"
