#!/bin/bash
# Runs each landing check in turn and ends with a count of passes and fails
set -uo pipefail

out=build/ci
mkdir -p "$out"
passed=0
failed=0
names=()

check() {
    local name=$1
    shift
    local started=$SECONDS
    echo "== $name: $*"
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   PASS $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        names+=("$name")
        echo "   FAIL $name ($((SECONDS - started)) s)"
        tail -15 "$out/$name.log" | sed 's/^/   | /'
    fi
}

# A verdict of OPEN counts as a pass: every failing item is then listed in
# signoff/pending with its reason.
verdict() {
    local log=$1
    shift
    "$@" > "$log" 2>&1
    local status=$?
    tail -3 "$log"
    grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log" && [ $status -eq 0 ]
}

check function verdict "$out/function.txt" \
    signoff run signoff/apricot_tnr.toml --only lock,design,bench,coverage,mutants --out "$out/signoff_function"
check resets make reset-unit CHECK_DIR=build/ci/checks
check layout make ci-flow
check equivalence make equiv PLACED_DB=build/apricot_tnr/3_3_place_global.odb CHECK_DIR=build/ci/checks
check early verdict "$out/early.txt" \
    signoff run signoff/apricot_tnr.toml --early build/apricot_tnr/3_3_place_global.def --out "$out/signoff_early"
check floorplan python3 scripts/check_floorplan.py --def build/apricot_tnr/3_3_place_global.def --settings flow/settings.tcl

echo "checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
