#!/usr/bin/env bash
# Workload run of the bench on the RTL from a generated case:
#   tools/workload.sh CASE_DIR WORK_DIR LATENCY
# CASE_DIR holds tests/cases/workload_*, as written by
# model/gen_cases.py --workload, and the bench runs from it. WORK_DIR takes
# the file list, the SRAM models and sim.log. Every written image is checked
# against the model by the bench, which also prints FIGURE tile_cycles.
set -u

case_dir=$1
work_dir=$2
latency=$3

# the specification's full frame, for the frame rate printed at the end
FULL_TILES_X=128
FULL_TILES_Y=98
CLOCK_HZ=84000000

fail() {
    echo "workload: FAIL ($1)"
    exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cfg=$case_dir/tests/cases/workload_cfg.hex
[ -f "$cfg" ] || fail "no case $cfg"
[ -f "$case_dir/tests/cases/workload_image.hex" ] || fail "no image file beside $cfg"
mkdir -p "$work_dir"
work_dir=$(cd "$work_dir" && pwd)

# frames, image entries and frame size from the case's header and first frame
read -r frames entries tiles_x tiles_y < <(python3 - "$cfg" <<'EOF'
import sys
words = [int(line, 16) for line in open(sys.argv[1]) if not line.startswith("//")]
print(words[0], words[1], words[3] & 0xFF, (words[3] >> 16) & 0xFF)
EOF
) || fail "case header unreadable"
tiles=$((tiles_x * tiles_y))

# bench, RTL, clock and timescale from design.json
read -r top period_ns timescale < <(python3 -c '
import json
d = json.load(open("design.json"))
print(d["bench"]["top"], d["clocks"][0]["period_ns"], d["bench"].get("timescale", "1ns/1ps"))') \
    || fail "design.json unreadable"

# Each frame may take 1500 cycles a tile before the bench's own limit, and
# 200 us more for its programming over the ring.
watchdog_us=$(python3 -c "print(round($frames * ((8000 + 1500 * $tiles) * $period_ns / 1000 + 200)))")

# SRAM models, quiet
kit_dir=$work_dir/kit
scripts/sram_models.sh "$kit_dir" || fail "SRAM models not copied"

# The RTL instantiates the kit's clock gate, so the cell models are read.
cell_dir=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
{
    printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= -nospecify "--timescale $timescale"
    printf '%s\n' "$cell_dir/primitives.v" "$cell_dir/sky130_fd_sc_hd.v"
    printf '%s\n' "$kit_dir/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$kit_dir/sky130_sram_1kbyte_1rw1r_32x256_8.v"
    python3 -c '
import json, os
d = json.load(open("design.json"))
for name in d["files"] + d["bench"]["files"]:
    print(os.path.abspath(name))'
} > "$work_dir/files.f" || fail "file list not written"

echo "workload: ${tiles_x}x${tiles_y} tiles, $frames frames, read latency $latency, core_clk $period_ns ns"
start=$(date +%s)
( cd "$case_dir" && poppy sim -f "$work_dir/files.f" --top "$top" --seed 1 --threads 4 --build-threads 4 \
    -G IMAGE_DEPTH="$entries" +test=workload +latency="$latency" +watchdog_us="$watchdog_us" \
    +trace_tiles +period_ns="$period_ns" ) > "$work_dir/sim.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
grep -E '^(test |case |\[[0-9]+\] (frame|ERROR)|FIGURE|BENCH)' "$work_dir/sim.log"

# Cycles beyond the tiles, from the bench's tile trace. The top and bottom
# rows read fewer prior rows than the rows between, so each kind of row is
# measured apart and the full frame is built from them.
python3 - "$work_dir/sim.log" "$tiles_x" "$tiles_y" $FULL_TILES_X $FULL_TILES_Y $CLOCK_HZ <<'EOF'
import re, statistics, sys
log, tiles_x, tiles_y, full_x, full_y, clock_hz = sys.argv[1], *map(int, sys.argv[2:])
kinds = ("top", "middle", "bottom")
steps = {kind: [] for kind in kinds}    # tile to tile inside a row
starts = {kind: [] for kind in kinds}   # last tile of the row above to the first of this one
head, tail = [], []


def kind(row):
    if row == 0:
        return "top"
    return "bottom" if row == tiles_y - 1 else "middle"


for line in open(log):
    m = re.match(r"tile (\d+) first AW at cycle \d+ \(\+(\d+)\)", line)
    if m and int(m[1]) > 0:
        tile, gap = int(m[1]), int(m[2])
        (starts if tile % tiles_x == 0 else steps)[kind(tile // tiles_x)].append(gap)
    m = re.match(r"frame \d+ cycles: start (\d+) first AW (\d+) last tile AW (\d+) seq_done (\d+)", line)
    if m:
        start, first, last, done = map(int, m.groups())
        head.append(first - start)
        tail.append(done - last)
if not head or tiles_x < 2 or tiles_y < 3:
    sys.exit("workload: no trace of a frame with a middle row, so no frame rate")
step = {kind: statistics.mean(steps[kind]) for kind in kinds}
start = {kind: statistics.mean(starts[kind]) for kind in ("middle", "bottom")}
head, tail = statistics.mean(head), statistics.mean(tail)
print(f"frame start to first tile write {head:.1f} cycles, last tile write to seq_done {tail:.1f}")
print(f"tile to tile {step['top']:.2f} in the top row, {step['middle']:.2f} in the middle rows, "
      f"{step['bottom']:.2f} in the bottom row; {start['middle']:.2f} into a middle row, "
      f"{start['bottom']:.2f} into the bottom row")
full = head + (full_x - 1) * (step["top"] + (full_y - 2) * step["middle"] + step["bottom"]) \
    + (full_y - 2) * start["middle"] + start["bottom"] + tail
tiles = full_x * full_y
print(f"{full_x}x{full_y} tiles: {full:.0f} cycles from seq_start to seq_done "
      f"({full - 256 * tiles:+.0f} beyond {tiles} x 256), {clock_hz / full:.2f} frames/s "
      f"at {clock_hz / 1e6:g} MHz")
EOF

matched=$(grep -cE '^\[[0-9]+\] frame [0-9]+: [0-9]+ tiles match the model' "$work_dir/sim.log")
figure=$(grep -m1 '^FIGURE tile_cycles' "$work_dir/sim.log" | awk '{print $3}')
[ -n "$figure" ] || fail "no FIGURE tile_cycles; exit $status, ${elapsed} s, see $work_dir/sim.log"
echo "workload: images match the model in $matched of $frames frames"
if [ $status -eq 0 ] && [ "$matched" -eq "$frames" ] && grep -q '^BENCH PASS' "$work_dir/sim.log" \
    && ! grep -q 'BENCH FAIL' "$work_dir/sim.log"; then
    echo "workload: PASS (tile_cycles $figure at read latency $latency, ${elapsed} s)"
    exit 0
fi
echo "workload: FAIL (tile_cycles $figure at read latency $latency, exit $status, ${elapsed} s, see $work_dir/sim.log)"
exit 1
