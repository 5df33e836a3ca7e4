#!/usr/bin/env bash
# CI steps of both configurations with one log each; prints one line per step and the totals.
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

# Function checks pass on a partial verdict with no failed or broken check
function_status() {
    local log=$1 status=$2
    if [ "$status" -eq 0 ]; then
        grep -q '^SIGNOFF PARTIAL' "$log" || status=1
        grep -qE '^(FAIL|ERROR) ' "$log" && status=1
    fi
    return "$status"
}

# Reference model self-check
python3 model/check_model.py > "$out/model.log" 2>&1
report model $?

# Estimate check on a good and a bad made-up table
python3 scripts/check_estimate.py --self-test > "$out/estimate-self-test.log" 2>&1
report estimate-self-test $?

# Technology set-up
# Every make call rewrites the kit's stamp as it starts, and two calls that start together can
# delete each other's copy and fail. The kit is therefore built once here, and the makes below,
# with the ones that they start themselves, leave the stamp alone (-o).
make kit > "$out/kit.log" 2>&1
report kit $?
keep_kit="-o build/kit/inputs.sha256"

# The patched copy of the PLS turn ECO
make $keep_kit pls-src > "$out/pls-src.log" 2>&1
report pls-src $?

# Steps side by side, each on cores of its own out of 15
# The cores also bound the early checks of ci-layout, which take every core they are given.
# The frozen design's RTL and testbench are locked, so its mutants cannot change and run only in
# the ECO's configurations, whose patch can.
frozen_checks=lock,design,bench,coverage
eco_checks=lock,design,bench,coverage,mutants
function_run() {
    local cores=$1 jobs=$2 config=$3 name=$4 checks=$5
    taskset -c "$cores" signoff run "signoff/$config.toml" --only "$checks" --out "build/signoff/ci-$name" -j "$jobs" \
        > "$out/$name.log" 2>&1
}
{ function_run 0-4 5 fsync function $frozen_checks; echo $? > "$out/function.status"; \
  function_run 0-4 5 fsync_pls_turn function-eco $eco_checks; echo $? > "$out/function-eco.status"; } &
function_pid=$!
{ function_run 5-8 4 fsync_fast function-fast $frozen_checks; echo $? > "$out/function-fast.status"; \
  function_run 5-8 4 fsync_fast_pls_turn function-eco-fast $eco_checks; echo $? > "$out/function-eco-fast.status"; } &
function_fast_pid=$!

# Equivalence must see the thread count of the layout, or make redoes the placement.
layout_make() {
    local cores=$1 config=$2
    shift 2
    taskset -c "$cores" make $keep_kit MAKE="make $keep_kit" CONFIG="$config" THREADS=3 "$@"
}

# Flow through placement, floorplan check and early checks
layout_make 9-11 fsync ci-layout > "$out/layout.log" 2>&1 &
layout_pid=$!
layout_make 12-14 fsync_fast ci-layout > "$out/layout-fast.log" 2>&1 &
layout_fast_pid=$!
wait $layout_pid
report layout $?
wait $layout_fast_pid
report layout-fast $?

# Equivalence of the placed, scan-stitched netlists with the RTL
equiv_options="EQUIV_NAME=place EQUIV_REMOVE=scan_out"
layout_make 9-11 fsync equiv EQUIV_NETLIST=build/fsync/place.v $equiv_options > "$out/equiv.log" 2>&1 &
equiv_pid=$!
layout_make 12-14 fsync_fast equiv EQUIV_NETLIST=build/fsync_fast/place.v $equiv_options \
    > "$out/equiv-fast.log" 2>&1 &
equiv_fast_pid=$!
wait $equiv_pid
report equiv $?
wait $equiv_fast_pid
report equiv-fast $?

# Bench reset rules on patched copies of the report side
taskset -c 9-11 tb/reset_faults.sh > "$out/reset-faults.log" 2>&1 &
faults_pid=$!
DESIGN_JSON=designs/fsync_fast.json taskset -c 12-14 tb/reset_faults.sh > "$out/reset-faults-fast.log" 2>&1 &
faults_fast_pid=$!
wait $faults_pid
report reset-faults $?
wait $faults_fast_pid
report reset-faults-fast $?

wait $function_pid
wait $function_fast_pid
for name in function function-eco function-fast function-eco-fast; do
    function_status "$out/$name.log" "$(cat "$out/$name.status" 2>/dev/null || echo 1)"
    report $name $?
done

for name in function function-eco function-fast function-eco-fast; do
    grep -E '^(PASS|FAIL|ERROR|SIGNOFF) |^ +note: ' "$out/$name.log" | sed "s/^/ci: $name: /"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
