#!/usr/bin/env bash
# Testbench on the probed netlist of scripts/enable_activity.py: tools/activity.sh DIR
set -u

dir=$(cd "$1" && pwd) || { echo "activity: no folder $1"; exit 1; }
fail() {
    echo "activity: FAIL ($1)"
    exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$dir/probed.v" ] && [ -f "$dir/activity_top.sv" ] || fail "no probed netlist in $dir"
scripts/sram_models.sh "$dir/kit" || fail "SRAM models not copied"
cell_dir=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bench=$(python3 -c 'import json, os; print(" ".join(os.path.abspath(f) for f in json.load(open("design.json"))["bench"]["files"]))') \
    || fail "design.json unreadable"
{
    printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= -nospecify "--timescale 1ns/1ps"
    printf '%s\n' "$cell_dir/primitives.v" "$cell_dir/sky130_fd_sc_hd.v"
    printf '%s\n' "$dir/kit/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$dir/kit/sky130_sram_1kbyte_1rw1r_32x256_8.v"
    printf '%s\n' "$dir/probed.v" $bench "$dir/activity_top.sv"
} > "$dir/files.f"

# the workload of sign-off's power check: the bench's default test
poppy sim -f "$dir/files.f" --top activity_top --seed 1 --threads 4 --build-threads 4 \
    +test=workload > "$dir/sim.log" 2>&1 || fail "simulation exit $?, see $dir/sim.log"
grep -E '^(FIGURE|BENCH)' "$dir/sim.log"
