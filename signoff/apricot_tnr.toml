include = "signoff/apricot_tnr.limits.toml"
design = "design.json"

[files]
synth = "build/apricot_tnr/synth/apricot_tnr.v"
def = "build/apricot_tnr/final/apricot_tnr.def"
gds = "build/apricot_tnr/final/apricot_tnr.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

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

# AXI4 fields that the block's transfer sizes fix
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]", "m_axi_arid[2]", "m_axi_arid[3]", "m_axi_awid[2]", "m_axi_awid[3]"]
reason = "transfers are 16-byte aligned, no burst exceeds 16 beats, and the streams use IDs 0 to 3"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets released through their own synchronizers"

