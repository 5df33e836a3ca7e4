#!/bin/bash
# Runs the testbench in Poppy, once per run of design.json
#
#   tools/bench_poppy.sh [TEST...]
#
# SEED sets --seed (default 1); BENCH_FILES, BENCH_CASES, BENCH_ARGS and
# BENCH_TRANSFORM_CYCLES act as in tb/run_bench.sh.
set -u -o pipefail
cd "$(dirname "$0")/.."

setting=${BENCH_TRANSFORM_CYCLES:-}
design_json=${DESIGN_JSON:-design.json}
work=build/bench/$(basename "$design_json" .json)/poppy${setting:+-$setting}
logs=$work/logs
mkdir -p "$logs"
models=$(tb/run_bench.sh --models-only | tail -1) || exit 2

read_design() {
  python3 -c "import json; d = json.load(open('$design_json')); print($1)"
}
rtl=${BENCH_FILES:-$(read_design "' '.join(d['files'])")} || exit 2
bench=$(read_design "' '.join(d['bench']['files'])") || exit 2
top=$(read_design "d['bench']['top']") || exit 2
period=$(read_design "d['clocks'][0]['period_ns']") || exit 2
mapfile -t runs < <(read_design "'\n'.join(d['bench']['plusargs'])")
# The bench reads the default setting from the grade file of the RTL list, the
# one with the line 'parameter int TRANSFORM_CYCLES = N'. A run whose plusargs
# name +design_source keeps its own.
grade_source=$(grep -lE '^\s*parameter int TRANSFORM_CYCLES = [0-9]+' $rtl | head -1)
[ -n "$grade_source" ] || { echo "FAIL: no file of $rtl gives TRANSFORM_CYCLES a number"; exit 2; }
source_arg() {
  case "$1" in *+design_source=*) ;; *) echo "+design_source=$grade_source" ;; esac
}
printf '%s\n' ${setting:++define+BENCH_TRANSFORM_CYCLES=$setting} $models $rtl $bench > "$work/files.f"

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g; s:/:_:g')
  test=$(echo "$run" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$test"; then
    continue
  fi
  log=$logs/$name.log
  cases=${BENCH_CASES:++cases=$BENCH_CASES}
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 poppy sim -f "$work/files.f" --top "$top" --seed "${SEED:-1}" --timescale 1ns/1ps \
    --threads 4 --build-threads 4 --cache "$work/cache" $run $(source_arg "$run") $cases ${BENCH_ARGS:-} \
    +period_ns=$period > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^poppy: \|^\s*$' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qi 'BENCH FAIL\|error\|assertion' "$log"; then
    passed=$((passed + 1))
    printf '%-16s pass %6.2f s  %s\n' "$name" "$seconds" \
      "$(grep -E '^FIGURE (transform_cycles|cycles_per_lag) ' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf '%-16s FAIL %6.2f s  exit %s\n' "$name" "$seconds" "$code"
    grep -i 'BENCH FAIL\|error\|assertion' "$log" | head -3 | sed 's/^/    /'
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
