include = ["signoff/apricot_tnr.limits.toml", "signoff/apricot_tnr.common.toml"]
name = "apricot_tnr_eco1"
design = "build/apricot_tnr_eco1/design.json"

# first ECO: write bursts of eight beats, on the frozen routed design
[vars]
layout = "build/apricot_tnr_eco1/final/apricot_tnr"

[files]
synth = "build/apricot_tnr_eco1/synth/synth.v"
def = "$layout.def"
gds = "$layout.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/apricot_tnr_eco1/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/apricot_tnr_eco1/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Made with new cells (the ECO method "cells" in the Makefile): it did
# not close in metal only on the frozen base, so it changes every mask
# below via4 and keeps met5 and via4 only.
[frozen]
start = "build/apricot_tnr/final/apricot_tnr.def"
keep = ["clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["met5", "via4"]
# the staged-beat counts' bit 3, new sinks on existing clock leaves; on
# the gated design the AW skid's length bit 3 becomes a flop that clears,
# which replaces the old one on the same leaf of u_wr's AW skid gate
except = ["u_stage.beats*", "u_wr.aw_skid_len[3]*"]
reason = "an ECO with new cells keeps the macros, pins, ports, power straps and clock tree of the frozen layout; its new flops join existing clock leaves"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
