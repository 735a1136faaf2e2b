#!/bin/bash
# Add-only routing of a metal-only ECO step
#
# usage: flow/eco_route.sh DIR BASE_DEF FROM TO
# Branches that led only to pins which left their nets are cut back, every
# existing wire is held, the new branches are routed on met1 to met3 in a
# scratch design, and their wiring is spliced into the step's DEF, which is
# read back as DIR/TO.odb. A route that leaves violations is tried once more
# with other anchors. The environment gives ECO_LEFS, LAYOUT_THREADS and
# LAYOUT_TOOL, the command of the layout tool. Exits 1 on any failure.
set -e
dir=$1
base=$2
from=$3
to=$4
: "${LAYOUT_TOOL:?}" "${LAYOUT_THREADS:?}" "${ECO_LEFS:?}"

layout() {
    BUILD_DIR=$dir "$LAYOUT_TOOL" -threads "$LAYOUT_THREADS" -no_splash -exit "$1" > "$2" 2>&1
}

python3 flow/eco_route.py prune --base "$base" --patched "$dir/$from.def" --out "$dir/$to.pruned.def" \
    --report "$dir/reports/${to}_prune.rpt"
python3 flow/eco_route.py hold --pruned "$dir/$to.pruned.def" --base "$base" --out "$dir/$to.scratch.def" \
    --report "$dir/reports/${to}_hold.rpt"
export ECO_SCRATCH_DEF=$dir/$to.scratch.def ECO_ROUTED_DEF=$dir/$to.scratch_routed.def \
    ECO_DRC_REPORT=$dir/reports/${to}_route_drc.rpt
if ! layout flow/eco_route.tcl "$dir/${to}_route_first.log"; then
    grep -E "eco route" "$dir/${to}_route_first.log" || true
    python3 flow/eco_route.py hold --pruned "$dir/$to.pruned.def" --base "$base" \
        --avoid "$dir/reports/${to}_route_drc.rpt" --out "$dir/$to.scratch.def" --report "$dir/reports/${to}_hold.rpt"
    if ! layout flow/eco_route.tcl "$dir/${to}_route.log"; then
        grep -E "ERROR|Error|eco route" "$dir/${to}_route.log" | tail -5
        exit 1
    fi
fi
python3 flow/eco_route.py splice --pruned "$dir/$to.pruned.def" --routed "$dir/$to.scratch_routed.def" \
    --drc "$dir/reports/${to}_route_drc.rpt" --out "$dir/$to.def" --report "$dir/reports/${to}_splice.rpt"
if ! ECO_DEF=$dir/$to.def ECO_TO=$to layout flow/eco_read.tcl "$dir/${to}_read.log"; then
    grep -E "ERROR|Error" "$dir/${to}_read.log" | tail -5
    exit 1
fi
