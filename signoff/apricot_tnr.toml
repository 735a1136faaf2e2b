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

# own checks, each seen to fail on a planted bug
# The synthesized netlist is kept (make -o), so that each fault reruns only
# the layout stages and checks that its patch touches.
[[fault]]
name = "scan_flops_swapped"
patch = "tests/faults/scan_flops_swapped.patch"
command = "make scan-check PLACED_DB=build/apricot_tnr/3_3_place_global.odb CHECK_DIR=build/fault_checks"
says = "scan-check: FAIL"
needs = ["build/apricot_tnr/3_3_place_global.odb"]

[[fault]]
name = "arvalid_without_reset"
patch = "tests/faults/arvalid_without_reset.patch"
command = "make xcheck CHECK_DIR=build/fault_checks"
says = "xcheck rtl: FAIL"
needs = ["build/apricot_tnr/synth/synth.v"]

[[fault]]
name = "macro_in_keepout"
patch = "tests/faults/macro_in_keepout.patch"
command = "make check-floorplan -o build/apricot_tnr/synth/synth.v"
says = "FAIL  macros at least"
needs = ["build/apricot_tnr/synth/synth.v"]

[[fault]]
name = "pin_on_wrong_edge"
patch = "tests/faults/pin_on_wrong_edge.patch"
command = "make check-floorplan -o build/apricot_tnr/synth/synth.v"
says = "core_rst_n at"
needs = ["build/apricot_tnr/synth/synth.v"]

[[fault]]
name = "utilization_off_target"
patch = "tests/faults/utilization_off_target.patch"
command = "make check-floorplan -o build/apricot_tnr/synth/synth.v"
says = "FAIL  utilization"
needs = ["build/apricot_tnr/synth/synth.v"]

[[fault]]
name = "sdc_pattern_typo"
patch = "tests/faults/sdc_pattern_typo.patch"
command = "make ci-flow -o build/apricot_tnr/synth/synth.v"
says = "SDC query matches nothing: get_ports m_axi_r_data*"
needs = ["build/apricot_tnr/synth/synth.v"]

[[fault]]
name = "unconstrained_output"
patch = "tests/faults/unconstrained_output.patch"
command = "make ci-flow -o build/apricot_tnr/synth/synth.v"
says = "unconstrained endpoints: 1, first seq_done"
needs = ["build/apricot_tnr/synth/synth.v"]

[[fault]]
name = "open_supply_pin"
patch = "tests/faults/open_supply_pin.patch"
command = "make ci-flow -o build/apricot_tnr/synth/synth.v"
says = "is not on a supply net"
needs = ["build/apricot_tnr/synth/synth.v"]

[[fault]]
name = "gate_changed"
patch = "tests/faults/gate_changed.patch"
command = "make equiv PLACED_DB=build/apricot_tnr/3_3_place_global.odb CHECK_DIR=build/fault_checks"
says = "equiv place: FAIL"
needs = ["build/apricot_tnr/3_3_place_global.odb", "build/apricot_tnr/synth/synth.v"]

[[fault]]
name = "start_low_from_reset"
patch = "tests/faults/start_low_from_reset.patch"
command = "make reset-unit CHECK_DIR=build/fault_checks"
says = "reset_unit: FAIL (checks a"
