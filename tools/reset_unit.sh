#!/usr/bin/env bash
# Reset unit test of the sequencer and register file: tools/reset_unit.sh WORK_DIR [SOURCE..]
set -u

fail() {
    echo "reset_unit: FAIL ($1)"
    exit 1
}

[ $# -gt 0 ] || fail "no work folder given"
work_dir=$1
shift

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v poppy > /dev/null || fail "poppy not found"
mkdir -p "$work_dir" || fail "no work folder $work_dir"

# the RTL of the unit, unless other copies are given
if [ $# -eq 0 ]; then
    set -- rtl/tnr_sync.v rtl/tnr_reset_sync.v rtl/tnr_clock_gate.v rtl/tnr_regs.v rtl/tnr_seq.v
fi
for source in "$@" tests/reset_unit_tb.sv; do
    [ -f "$source" ] || fail "no source $source"
done

# The clock gates are the kit's cells, so their models are read.
cell_dir=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for model in primitives.v sky130_fd_sc_hd.v; do
    [ -f "$cell_dir/$model" ] || fail "no cell model $cell_dir/$model"
done
{
    printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= -nospecify '--timescale 1ns/1ps'
    printf '%s\n' "$cell_dir/primitives.v" "$cell_dir/sky130_fd_sc_hd.v"
    printf '%s\n' "$@"
    echo tests/reset_unit_tb.sv
} > "$work_dir/files.f"

# The subshell takes the shell's own note of a crash into the log.
log=$work_dir/sim.log
(
    timeout 600 poppy sim -f "$work_dir/files.f" --top reset_unit_tb --seed 1 --threads 4 --build-threads 4
    exit $?
) > "$log" 2>&1
status=$?

result=$(grep -E '^reset_unit_tb: (PASS|FAIL)' "$log" | tail -1)
[ $status -ne 124 ] || fail "no end after 600 s, see $log"
[ -n "$result" ] || fail "no result line, exit $status, see $log"
case $result in
    "reset_unit_tb: PASS")
        [ $status -eq 0 ] || fail "exit $status after a passing run, see $log"
        echo "reset_unit: PASS"
        exit 0
        ;;
esac
reason=${result#reset_unit_tb: FAIL (}
fail "${reason%)}, see $log"
