include = ["signoff/apricot_tnr.limits.toml", "signoff/apricot_tnr.common.toml"]
name = "apricot_tnr_eco1_eco2"
design = "build/apricot_tnr_eco1_eco2/design.json"

# both late changes: the grain limit as an ECO on the first ECO's routed design
[vars]
layout = "build/apricot_tnr_eco1_eco2/final/apricot_tnr"

[files]
synth = "build/apricot_tnr_eco1_eco2/synth/synth.v"
def = "$layout.def"
gds = "$layout.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/apricot_tnr_eco1_eco2/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/apricot_tnr_eco1_eco2/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Made with new cells (the ECO method "cells" in the Makefile): it did
# not close in metal only on the frozen base, so it changes every mask
# below via4 and keeps met5 and via4 only.
[frozen]
start = "build/apricot_tnr_eco1/final/apricot_tnr.def"
keep = ["clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["met5", "via4"]
# the grain limit in its pending, committed and core copies, new sinks on
# existing clock leaves; and the one leaf driver that the ECO's clock slew
# stage sizes up (flow/eco_clock_slew.tcl, reports/clock_slew.txt)
except = ["u_regs.pend_grain_limit*", "u_regs.comm_grain_limit*", "u_regs.cfg_grain_limit*", "clkbuf_leaf_348_core_clk"]
reason = "an ECO with new cells keeps the macros, pins, ports, power straps and clock tree of the revision it starts from; its new flops join existing clock leaves, and the leaf whose sinks its routing took over the clock slew target gets the next size of clock buffer"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

[[crossing]]
scheme = "qualified"
from = ["u_regs.comm_grain_limit"]
reason = "the committed grain limit is held with the rest of the committed set, and the core copy loads only after the synchronized acknowledge"
