#!/bin/bash
# Builds the testbench with Verilator and runs it once per run of design.json
#
#   tb/run_bench.sh [TEST...]        every run, or the runs whose +test= is named
#   tb/run_bench.sh --models-only    only the model files, for other simulators
#
# BENCH_FILES replaces the RTL file list, BENCH_CASES the case folder and
# BENCH_ARGS adds plusargs (for example +seed=3). BENCH_TRANSFORM_CYCLES=2
# builds the design with that setting instead of its default.
set -u -o pipefail
cd "$(dirname "$0")/.."

setting=${BENCH_TRANSFORM_CYCLES:-}
# DESIGN_JSON names the configuration's design description (default design.json)
design_json=${DESIGN_JSON:-design.json}
config=$(basename "$design_json" .json)
work=build/bench/$config/verilator${setting:+-$setting}
logs=build/bench/$config/logs${setting:+-$setting}
mkdir -p "$work" "$logs"

# Design, runs and clock period from design.json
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
defines=${setting:+-DBENCH_TRANSFORM_CYCLES=$setting}

# The SRAM's own model, which keeps dout0 to its read window, and run-time
# copies of the kit's models of the standard cells that the RTL instantiates,
# with their primitives
sram=tb/sram_macro.v
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

used=$(cat $rtl | sed 's://.*::' | grep -o 'sky130_fd_sc_hd__[a-z0-9_]*' | sort -u)
: > "$work/cells.v"
if [ -n "$used" ]; then
  verilator -E -P -DFUNCTIONAL -DUNIT_DELAY= "$cells/sky130_fd_sc_hd.v" > "$work/cells_all.v" || exit 2
  verilator -E -P -DFUNCTIONAL -DUNIT_DELAY= "$cells/primitives.v" > "$work/primitives_all.v" || exit 2
  {
    echo '`timescale 1ns / 1ps'
    for cell in $used; do
      awk -v m="module $cell (" 'index($0, m) == 1, /^endmodule/' "$work/cells_all.v"
    done
  } > "$work/cells.v"
  for cell in $used; do
    grep -q "^module $cell " "$work/cells.v" || { echo "FAIL: no model of $cell"; exit 2; }
  done
  for udp in $(grep -o 'sky130_fd_sc_hd__udp_[A-Za-z0-9_$]*' "$work/cells.v" | sort -u); do
    awk -v m="primitive $udp (" 'index($0, m) == 1, /^endprimitive/' "$work/primitives_all.v"
  done >> "$work/cells.v"
fi

if [ "${1:-}" = "--models-only" ]; then
  echo "$sram $work/cells.v"
  exit 0
fi

# Build, with unset registers random as in sign-off (+verilator+rand+reset+2 in BENCH_ARGS)
start=$(date +%s.%N)
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module "$top" -Mdir "$work/obj" -o bench $defines \
  "$sram" "$work/cells.v" $rtl $bench > "$work/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep '%Error' "$work/build.log" | head -20
  echo "FAIL: bench build, see $work/build.log"
  exit 1
fi
echo "built in $(echo "$(date +%s.%N) - $start" | bc) s"

# Runs
passed=0
failed=0
total=0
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
  timeout 120 "$work/obj/bench" $run $(source_arg "$run") $cases ${BENCH_ARGS:-} +period_ns=$period \
    > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf '%-16s pass %6.2f s  %s\n' "$name" "$seconds" \
      "$(grep -E '^FIGURE (transform_cycles|cycles_per_lag|beats_checked|tags_checked|reports_checked) ' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf '%-16s FAIL %6.2f s  exit %s\n' "$name" "$seconds" "$code"
    grep 'BENCH FAIL\|%Error\|Assertion failed' "$log" | head -3 | sed 's/^/    /'
  fi
done
echo "runs took $total s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
