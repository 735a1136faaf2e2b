#!/usr/bin/env bash
# Four-state reset check of the RTL or a netlist: tools/xcheck.sh WORK_DIR SOURCE..
set -u

work_dir=$1
shift
label=$(basename "$work_dir")
label=${label#xcheck_}

fail() {
    echo "xcheck $label: FAIL ($1)"
    exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ $# -gt 0 ] || fail "no sources"
for source in "$@"; do
    [ -f "$source" ] || fail "no source $source"
done

# SRAM models, quiet
kit_dir=$work_dir/kit
scripts/sram_models.sh "$kit_dir" || fail "SRAM models not copied"

# The RTL instantiates the kit's clock gate, so the cell models are read
# for both the RTL and a netlist.
cell_dir=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
{
    printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= -nospecify '--timescale 1ns/1ps'
    printf '%s\n' "$cell_dir/primitives.v" "$cell_dir/sky130_fd_sc_hd.v"
    printf '%s\n' "$kit_dir/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$kit_dir/sky130_sram_1kbyte_1rw1r_32x256_8.v"
    printf '%s\n' "$@"
    echo tests/xcheck_tb.sv
} > "$work_dir/files.f"

start=$(date +%s)
poppy sim -f "$work_dir/files.f" --top xcheck_tb --seed 1 --threads 4 --build-threads 4 \
    > "$work_dir/sim.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
grep -E '^ *[0-9.]+ ns: |^xcheck|^ERROR' "$work_dir/sim.log"

if [ $status -eq 0 ] && grep -q '^xcheck: no control output X after reset' "$work_dir/sim.log"; then
    echo "xcheck $label: PASS (${elapsed} s)"
    exit 0
fi
echo "xcheck $label: FAIL (exit $status, ${elapsed} s, see $work_dir/sim.log)"
exit 1
