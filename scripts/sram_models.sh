#!/usr/bin/env bash
# Quiet copies of the kit's SRAM models: scripts/sram_models.sh OUT_DIR
set -eu

out_dir=$1
model_dir=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_sram_macros/verilog
mkdir -p "$out_dir"

# The kit's models print every access unless VERBOSE is 0.
for name in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$model_dir/$name.v" > "$out_dir/$name.v"
    if ! grep -q 'parameter VERBOSE = 0 ;' "$out_dir/$name.v"; then
        echo "$name.v: VERBOSE not found" >&2
        exit 1
    fi
done
