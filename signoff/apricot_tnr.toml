include = ["signoff/apricot_tnr.limits.toml", "signoff/apricot_tnr.common.toml"]
design = "design.json"

# the layout that is judged; -D layout=... points at an earlier stage
[vars]
layout = "build/apricot_tnr/final/apricot_tnr"

[files]
synth = "build/apricot_tnr/synth/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# run-time copies of the kit's LEFs with antenna gate areas on the inputs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/apricot_tnr/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/apricot_tnr/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
