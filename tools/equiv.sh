#!/usr/bin/env bash
# Equivalence of a netlist with the RTL: tools/equiv.sh NETLIST WORK_DIR
set -u

netlist=$1
work_dir=$2
budget_s=${EQUIV_BUDGET_S:-2400}
threads=${EQUIV_THREADS:-4}
label=$(basename "$work_dir")
label=${label#equiv_}

fail() {
    echo "equiv $label: FAIL ($1)"
    exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
lib_dir=$PDK_ROOT/sky130A/libs.ref
cell_lib=$lib_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_libs=(
    $lib_dir/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
    $lib_dir/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
)
# EQUIV_REF_DIR names another RTL folder as the reference, such as a
# release's, with the file names of design.json
ref_dir=${EQUIV_REF_DIR:-}
rtl=$(python3 -c '
import json, os, sys
files = json.load(open("design.json"))["files"]
print(" ".join(os.path.join(sys.argv[1], os.path.basename(name)) if sys.argv[1] else name for name in files))' "$ref_dir") \
    || fail "design.json unreadable"
for file in $rtl; do
    [ -f "$file" ] || fail "no reference file $file"
done
gate_key=
[ "${EQUIV_GATES_AS_ENABLES:-0}" = 1 ] && gate_key="clock_gates: as_enables"

[ -f "$netlist" ] || fail "no netlist $netlist"
rm -rf "$work_dir/in"
mkdir -p "$work_dir/in"

# eqcheck refuses a path through a symbolic link
work_dir=$(cd "$work_dir" && pwd -P)

# reference and netlist, both without the scan outputs
gatesyn ref --top apricot_tnr --lib "$cell_lib" --lib "${sram_libs[0]}" --lib "${sram_libs[1]}" \
    --remove-port scan_out --findings "$work_dir/in/ref.findings" \
    -o "$work_dir/in/ref.v" $rtl > "$work_dir/ref.log" 2>&1 \
    || fail "reference not written, see $work_dir/ref.log"
python3 scripts/remove_port.py "$netlist" "$work_dir/in/net.v" scan_out \
    || fail "scan outputs not removed"

# job
cat > "$work_dir/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'apricot_tnr'
verilog_design2_top: 'apricot_tnr'
liberty_files: ['$cell_lib', '${sram_libs[0]}', '${sram_libs[1]}']
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk, ring_clk]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
$gate_key
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: $budget_s
JOB

cd "$work_dir"
start=$(date +%s)
eqcheck --config job.yaml > run.log 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
grep -E 'Verdict|diagnosis' run.log

if [ $status -eq 0 ]; then
    echo "equiv $label: PASS (exit 0, ${elapsed} s)"
    exit 0
fi
echo "equiv $label: FAIL (exit $status, ${elapsed} s, see $work_dir/run.log)"
exit 1
