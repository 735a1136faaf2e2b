#!/usr/bin/env bash
# Release check by unit: tools/equiv_units.sh REFERENCE_RTL_DIR NETLIST WORK_DIR
set -u
[ $# -eq 3 ] || { echo "usage: tools/equiv_units.sh REFERENCE_RTL_DIR NETLIST WORK_DIR"; exit 1; }

ref_dir=$1
netlist=$2
work_dir=$3
rtl_dir=${EQUIV_UNITS_RTL_DIR:-rtl}
only=${EQUIV_UNITS_ONLY:-}
whole=${EQUIV_UNITS_WHOLE:-1}
unit_budget_s=${EQUIV_UNIT_BUDGET_S:-600}
whole_budget_s=${EQUIV_WHOLE_BUDGET_S:-1200}
unit_threads=${EQUIV_UNIT_THREADS:-2}
whole_threads=${EQUIV_WHOLE_THREADS:-4}

# units
# One line for each module that changed since the release, and one for each
# parameter set of the SRAM wrapper. Columns: name, module, parameters of
# the gated module and of the release's, clocks, resets, held inputs, what
# a clock edge does as a reset ends (race), and how registers are paired.
# The wrapper with HOLD=0 (u_ostage) has no skid, which matches the release
# only while hold1 stays low, as it is tied at the top.
#
# The gates of regs open while their reset is low (enable | ~rst_n), so an
# edge at the very release of the reset would load flops that the release
# keeps at their reset values. Both resets come from synchronizers and are
# released just after an edge, so regs is proved with race: hold.
units=(
    "ring              tnr_ring        -                             -                      clk           rst_n             scan_en=0                       free  names"
    "regs              tnr_regs        -                             -                      ring_clk,clk  ring_rst_n,rst_n  scan_en=0                       hold  names"
    "seq               tnr_seq         -                             -                      clk           rst_n             scan_en=0                       free  names"
    "axi_rd            tnr_axi_rd      -                             -                      clk           rst_n             scan_en=0                       free  names"
    "window            tnr_window      -                             -                      clk           rst_n             scan_en=0                       free  names"
    "decim_in          tnr_decim_in    -                             -                      clk           rst_n             scan_en=0                       free  names"
    "coarse            tnr_coarse      -                             -                      clk           rst_n             scan_en=0                       free  names"
    "refine            tnr_refine      REFINE_ROWS=5                 REFINE_ROWS=5          clk           rst_n             scan_en=0                       free  behaviour"
    "blend             tnr_blend       -                             -                      clk           rst_n             scan_en=0                       free  names"
    "decim_out         tnr_decim_out   -                             -                      clk           rst_n             scan_en=0                       free  names"
    "axi_wr            tnr_axi_wr      -                             -                      clk           rst_n             scan_en=0                       free  names"
    "sram_512          tnr_sram_1rw1r  WORDS=512,ADDR_BITS=9,HOLD=1  WORDS=512,ADDR_BITS=9  clk           -                 scan_en=0,test_mode=0           free  names"
    "sram_256          tnr_sram_1rw1r  WORDS=256,ADDR_BITS=8,HOLD=1  WORDS=256,ADDR_BITS=8  clk           -                 scan_en=0,test_mode=0           free  names"
    "sram_512_no_hold  tnr_sram_1rw1r  WORDS=512,ADDR_BITS=9,HOLD=0  WORDS=512,ADDR_BITS=9  clk           -                 scan_en=0,test_mode=0,hold1=0   free  names"
)

# libraries
[ -n "${PDK_ROOT:-}" ] || { echo "equiv_units: FAIL (PDK_ROOT is not set)"; exit 1; }
lib_dir=$PDK_ROOT/sky130A/libs.ref
cell_lib=$lib_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_names=(sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8)
libs=("$cell_lib")
lefs=("$lib_dir/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef" "$lib_dir/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef")
for name in "${sram_names[@]}"; do
    libs+=("$lib_dir/sky130_sram_macros/lib/${name}_TT_1p8V_25C.lib")
    lefs+=("$lib_dir/sky130_sram_macros/lef/$name.lef")
done
lib_args=()
for file in "${libs[@]}"; do lib_args+=(--lib "$file"); done
lef_args=()
for file in "${lefs[@]}"; do lef_args+=(--lef "$file"); done
lib_list=$(printf "'%s', " "${libs[@]}")
lib_list="[${lib_list%, }]"

# sources, in the order of design.json
file_names=$(python3 -c 'import json, os; print(" ".join(os.path.basename(name) for name in json.load(open("design.json"))["files"]))') \
    || { echo "equiv_units: FAIL (design.json unreadable)"; exit 1; }
gated_rtl=()
release_rtl=()
for name in $file_names; do
    gated_rtl+=("$rtl_dir/$name")
    [ "$name" = apricot_tnr.v ] || release_rtl+=("$ref_dir/$name")
done
for file in "${gated_rtl[@]}" "${release_rtl[@]}"; do
    [ -f "$file" ] || { echo "equiv_units: FAIL (no file $file)"; exit 1; }
done

mkdir -p "$work_dir"
work_dir=$(cd "$work_dir" && pwd -P)
summary=$work_dir/summary.txt
: > "$summary"
failed=0

# Records one result: name, status, seconds, run log
report() {
    local name=$1 status=$2 seconds=$3 log=$4 verdict word
    verdict=$(grep -h 'Verdict' "$log" 2>/dev/null | tail -1 | sed 's/.*Verdict: //')
    case $status in
        0) word=PASS ;;
        1) word="FAIL, not equivalent" ;;
        2) word="UNDECIDED" ;;
        *) word="FAIL, no run" ;;
    esac
    [ $status -eq 0 ] || failed=1
    printf '%-18s %-22s exit %-3s %5s s  %s\n' "$name" "$word" "$status" "$seconds" "${verdict:-see $log}" | tee -a "$summary"
}

# Writes a job file: folder, golden top, candidate top, clocks, resets, held inputs, race, threads, budget
write_job() {
    local dir=$1 golden_top=$2 candidate_top=$3 clocks=$4 resets=$5 held=$6 race=$7 threads=$8 budget=$9
    {
        echo "input_paths:"
        echo "  - ['in/ref.v', 'in/ref.v.boxes']"
        echo "  - ['in/net.v', 'in/ref.v.boxes']"
        echo "verilog_design1_top: '$golden_top'"
        echo "verilog_design2_top: '$candidate_top'"
        echo "liberty_files: $lib_list"
        echo "golden_x: free"
        echo "coarse_cells: true"
        echo "clock: [${clocks//,/, }]"
        echo "mode: replace"
        [ "$resets" = - ] || echo "reset: {$(echo "$resets" | sed 's/,/: 0, /g; s/$/: 0/')}"
        # With two clocks a reset tick is one edge of each, and the checker
        # takes exactly one such tick.
        if [ "${clocks/,/}" != "$clocks" ]; then
            echo "control_rule: off"
            echo "settle_on: two_clocks"
            [ "$resets" = - ] || echo "reset_cycles: 1"
        elif [ "$resets" != - ]; then
            echo "reset_cycles: 3"
        fi
        echo "constants: {$(echo "$held" | sed 's/=/: /g; s/,/, /g')}"
        echo "clock_gates: as_enables"
        [ "$race" = free ] || echo "race: $race"
        [ -d "$dir/in/st" ] && echo "hints: ['in/st']"
        echo "report_json: 'report.json'"
        echo "log_file: 'eqcheck.log'"
        echo "threads: $threads"
        echo "budget_wall_s: $budget"
    } > "$dir/job.yaml"
}

# Runs the checker in its folder and leaves the exit code and seconds there
run_check() {
    local dir=$1 start status
    start=$(date +%s)
    ( cd "$dir" && eqcheck --config job.yaml > run.log 2>&1 )
    status=$?
    echo "$status $(( $(date +%s) - start ))" > "$dir/result"
}

command -v gatesyn > /dev/null && command -v eqcheck > /dev/null \
    || { echo "equiv_units: FAIL (synthesis or equivalence tool missing)"; exit 1; }

# whole design
# The netlist of the full synthesis runs beside the units, from the reset.
whole_dir=$work_dir/whole
rm -rf "$whole_dir"
mkdir -p "$whole_dir/in"
whole_pid=
if [ "$whole" != 1 ]; then
    :
elif [ ! -f "$netlist" ]; then
    echo "no netlist $netlist" > "$whole_dir/run.log"
    echo "5 0" > "$whole_dir/result"
elif ! gatesyn ref --top apricot_tnr "${lib_args[@]}" --remove-port scan_out --findings "$whole_dir/in/ref.findings" \
        -o "$whole_dir/in/ref.v" "${release_rtl[@]}" "$ref_dir/apricot_tnr.v" > "$whole_dir/run.log" 2>&1; then
    echo "4 0" > "$whole_dir/result"
elif ! python3 scripts/remove_port.py "$netlist" "$whole_dir/in/net.v" scan_out > "$whole_dir/run.log" 2>&1; then
    echo "5 0" > "$whole_dir/result"
else
    write_job "$whole_dir" apricot_tnr apricot_tnr core_clk,ring_clk core_rst_n,ring_rst_n scan_en=0,test_mode=0 \
        free "$whole_threads" "$whole_budget_s"
    run_check "$whole_dir" &
    whole_pid=$!
fi

# the cells of the full synthesis
dont_use=()
for pattern in and2_0 'probe_*' 'lpflow_*' 'sdf*' 'sedf*' 'edf*' 'dfbb*' 'dfxbp*' 'dfrbp*' 'dfsbp*' \
        'dlx*' 'dlr*' 'dlclkp*' 'dlygate*' 'dlymetal*'; do
    dont_use+=(--dont-use "sky130_fd_sc_hd__$pattern")
done

for line in "${units[@]}"; do
    read -r name module gated_params release_params clocks resets held race pairing <<< "$line"
    [ -z "$only" ] || [[ ",$only," == *",$name,"* ]] || continue
    dir=$work_dir/$name
    rm -rf "$dir"
    mkdir -p "$dir/in"

    gated_g=()
    [ "$gated_params" = - ] || for pair in ${gated_params//,/ }; do gated_g+=(-G "$pair"); done
    release_g=()
    [ "$release_params" = - ] || for pair in ${release_params//,/ }; do release_g+=(-G "$pair"); done

    # gated module alone, flat
    if ! gatesyn --top "$module" "${gated_g[@]}" "${lib_args[@]}" "${lef_args[@]}" "${dont_use[@]}" \
            --registers keep --same-polarity --period 11900 --threads "$unit_threads" \
            --stages "$dir/in/st" -o "$dir/in/net.v" "${gated_rtl[@]}" > "$dir/synth.log" 2>&1; then
        report "$name" 5 0 "$dir/synth.log"
        continue
    fi

    # The release's module gets the inputs that only the gated module has
    # (scan_en), unread, in a copy of its own. The checker pairs registers
    # by name first. Where renamed registers mislead it (refine), a wrapper
    # prefixes every name, so that they are paired by behaviour alone.
    mkdir -p "$dir/ports" "$dir/release_rtl"
    gatesyn ref --top "$module" "${gated_g[@]}" "${lib_args[@]}" --json "$dir/ports/gated.json" \
            -o "$dir/ports/gated.v" "${gated_rtl[@]}" > "$dir/ports.log" 2>&1 \
        && gatesyn ref --top "$module" "${release_g[@]}" "${lib_args[@]}" --json "$dir/ports/release.json" \
            -o "$dir/ports/release.v" "${release_rtl[@]}" >> "$dir/ports.log" 2>&1 \
        && python3 - "$module" "$held" "$ref_dir" "$dir" "$pairing" "$release_params" > "$dir/ports_added.log" 2>&1 <<'PYTHON'
import json, re, sys

module, held, ref_dir, folder, pairing, release_params = sys.argv[1:]
held_names = [pair.split("=")[0] for pair in held.split(",")]
gated = json.load(open(f"{folder}/ports/gated.json"))["modules"][module]["ports"]
release = json.load(open(f"{folder}/ports/release.json"))["modules"][module]["ports"]

missing = [name for name in release if name not in gated]
if missing:
    sys.exit(f"ports of the release only: {missing}")
added = []
for name, port in gated.items():
    if name in release:
        continue
    if port["direction"] != "input" or name not in held_names:
        sys.exit(f"port {name} of the gated module only, and not a held input")
    width = len(port["bits"])
    added.append(f"    input {f'[{width - 1}:0] ' if width > 1 else ''}{name},\n")

text = open(f"{ref_dir}/{module}.v").read()
header = re.search(rf"\bmodule\s+{module}\s*(#\s*\([^;]*?\)\s*)?\(\s*\n", text)
if not header:
    sys.exit(f"no port list of {module} found")
with open(f"{folder}/release_rtl/{module}.v", "w") as handle:
    handle.write(text[:header.end()] + "".join(added) + text[header.end():])
print("added:", "".join(added).strip() or "none")

if pairing == "behaviour":
    declarations = []
    for name, port in gated.items():
        width = len(port["bits"])
        declarations.append(f"    {port['direction']} {f'[{width - 1}:0] ' if width > 1 else ''}{name}")
    parameters = ""
    if release_params != "-":
        parameters = "#(" + ", ".join(f".{key}({value})" for key, value in
                                      (pair.split("=") for pair in release_params.split(","))) + ") "
    with open(f"{folder}/release_rtl/{module}_release.v", "w") as handle:
        handle.write(f"module {module}_release (\n" + ",\n".join(declarations) + "\n);\n")
        handle.write(f"    {module} {parameters}u_release (\n")
        handle.write(",\n".join(f"        .{name}({name})" for name in gated) + "\n    );\nendmodule\n")
PYTHON
    if [ $? -ne 0 ]; then
        report "$name" 4 0 "$dir/ports_added.log"
        continue
    fi

    release_unit_rtl=()
    for file in "${release_rtl[@]}"; do
        [ "$(basename "$file")" = "$module.v" ] && file=$dir/release_rtl/$module.v
        release_unit_rtl+=("$file")
    done
    release_top=$module
    if [ "$pairing" = behaviour ]; then
        release_top=${module}_release
        release_unit_rtl+=("$dir/release_rtl/$release_top.v")
        release_g=()
    fi
    if ! gatesyn ref --top "$release_top" "${release_g[@]}" "${lib_args[@]}" --findings "$dir/in/ref.findings" \
            -o "$dir/in/ref.v" "${release_unit_rtl[@]}" > "$dir/ref.log" 2>&1; then
        report "$name" 4 0 "$dir/ref.log"
        continue
    fi

    write_job "$dir" "$release_top" "$module" "$clocks" "$resets" "$held" "$race" "$unit_threads" "$unit_budget_s"
    run_check "$dir"
    read -r status seconds < "$dir/result"
    report "$name" "$status" "$seconds" "$dir/run.log"
done

if [ "$whole" = 1 ]; then
    [ -z "$whole_pid" ] || wait "$whole_pid"
    read -r status seconds < "$whole_dir/result"
    report whole "$status" "$seconds" "$whole_dir/run.log"
else
    printf '%-18s %s\n' whole "NOT RUN" | tee -a "$summary"
    failed=1
fi

if [ $failed -eq 0 ]; then
    echo "equiv_units: PASS" | tee -a "$summary"
    exit 0
fi
echo "equiv_units: FAIL (see $summary)" | tee -a "$summary"
exit 1
