#!/usr/bin/env bash
# CI steps with one log each; prints one line per step and the totals.
set -uo pipefail
out=$1
passed=0
failed=0

report() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
        echo "ci: $name PASS"
        passed=$((passed + 1))
    else
        echo "ci: $name FAIL (exit $status, log $out/$name.log)"
        tail -20 "$out/$name.log"
        failed=$((failed + 1))
    fi
}

# Reference model self-check
python3 model/check_model.py > "$out/model.log" 2>&1
report model $?

# Function checks and the layout flow side by side, 8 threads each
signoff run signoff/fsync.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j 8 \
    > "$out/function.log" 2>&1 &
function_pid=$!
make ci-layout > "$out/layout.log" 2>&1 &
layout_pid=$!

wait $function_pid
function_status=$?
grep -q '^SIGNOFF PARTIAL' "$out/function.log" || function_status=1
grep -qE '^(FAIL|ERROR) ' "$out/function.log" && function_status=1
report function $function_status

wait $layout_pid
report layout $?

# Equivalence of the placed, scan-stitched netlist with the RTL
make equiv EQUIV_NETLIST=build/fsync/place.v EQUIV_NAME=place EQUIV_REMOVE=scan_out > "$out/equiv.log" 2>&1
report equiv $?

grep -E '^(PASS|FAIL|ERROR|SIGNOFF) ' "$out/function.log" | sed 's/^/ci: function: /'
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
