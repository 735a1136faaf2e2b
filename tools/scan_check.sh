#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist: tools/scan_check.sh NETLIST STITCH_LOG WORK_DIR
set -u

netlist=$1
stitch_log=$2
work_dir=$3

fail() {
    echo "scan-check: FAIL ($1)"
    exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$stitch_log" ] || fail "no stitch log $stitch_log"
lengths=$(python3 scripts/scan_chains.py --log "$stitch_log" --netlist "$netlist") \
    || fail "chain lengths unknown"

# SRAM models, quiet
kit_dir=$work_dir/kit
scripts/sram_models.sh "$kit_dir" || fail "SRAM models not copied"

cell_dir=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
cat > "$work_dir/files.f" <<FILES
-DFUNCTIONAL
-DUNIT_DELAY=
-nospecify
--timescale 1ns/1ps
$cell_dir/primitives.v
$cell_dir/sky130_fd_sc_hd.v
$kit_dir/sky130_sram_2kbyte_1rw1r_32x512_8.v
$kit_dir/sky130_sram_1kbyte_1rw1r_32x256_8.v
$netlist
tests/scan_shift_tb.sv
FILES

start=$(date +%s)
poppy sim -f "$work_dir/files.f" --top scan_shift_tb --seed 1 --threads 4 --build-threads 4 \
    $lengths > "$work_dir/sim.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
grep -E '^(chain [0-9]|scan shift|ERROR|Error|error)' "$work_dir/sim.log"

if [ $status -eq 0 ] && grep -q '^scan shift: all 8 chains passed' "$work_dir/sim.log"; then
    echo "scan-check: PASS (8 chains, ${elapsed} s)"
    exit 0
fi
echo "scan-check: FAIL (exit $status, ${elapsed} s, see $work_dir/sim.log)"
exit 1
