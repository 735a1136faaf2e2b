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

[frozen]
start = "build/apricot_tnr/final/apricot_tnr.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["met4", "via3", "met5", "via4"]
reason = "a metal-only ECO keeps every cell, place and fill of the frozen layout, its clock tree, pins and ports, and the upper metal; it binds its logic to spares and changes only mcon, met1, via, met2, via2 and met3"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0
