#!/bin/bash
# Runs the testbench on the RTL in Poppy's four-state mode, once per run of design.json, with
# tb/control_x_check.sv bound into fsync so that an X or Z on a control output after reset fails
#
#   tools/four_state.sh [OUT]
#
# FOUR_STATE_RTL replaces the RTL file list of design.json.
set -u -o pipefail
cd "$(dirname "$0")/.."

design_json=${DESIGN_JSON:-design.json}
out=${1:-build/own-checks/$(basename "$design_json" .json)/four-state}
logs=$out/logs
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=tb/sram_macro.v
mkdir -p "$logs"

fail() {
  echo "four-state: FAIL $1"
  echo "four_state n/a 0 FAIL" > "$out/four_state.txt"
  exit 1
}

read_design() {
  python3 -c "import json; d = json.load(open('$design_json')); print($1)"
}
rtl=${FOUR_STATE_RTL:-$(read_design "' '.join(d['files'])")} || fail "design.json unread"
bench=$(read_design "' '.join(d['bench']['files'])") || fail "design.json unread"
top=$(read_design "d['bench']['top']") || fail "design.json unread"
period=$(read_design "d['clocks'][0]['period_ns']") || fail "design.json unread"
mapfile -t runs < <(read_design "'\n'.join(d['bench']['plusargs'])")
[ ${#runs[@]} -gt 0 ] || fail "design.json lists no runs"

# The bench reads the default setting from the grade file of the RTL list, the
# one with the line 'parameter int TRANSFORM_CYCLES = N'. A run whose plusargs
# name +design_source keeps its own.
grade_source=$(grep -lE '^\s*parameter int TRANSFORM_CYCLES = [0-9]+' $rtl | head -1)
[ -n "$grade_source" ] || fail "no file of the RTL list gives TRANSFORM_CYCLES a number"
source_arg() {
  case "$1" in *+design_source=*) ;; *) echo "+design_source=$grade_source" ;; esac
}

# The SRAM's own model, as in the bench
[ -f "$sram" ] || fail "no SRAM model $sram"
printf '%s\n' "-v $cells/primitives.v" "-v $cells/sky130_fd_sc_hd.v" "-v $sram" $rtl $bench \
  tb/control_x_check.sv > "$out/files.f"

passed=0
failed=0
unknown_total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g; s:/:_:g')
  log=$logs/$name.log
  # shellcheck disable=SC2086
  timeout 600 poppy sim -f "$out/files.f" --top "$top" --seed 1 --timescale 1ns/1ps \
    +define+FUNCTIONAL +define+UNIT_DELAY= --threads 4 --build-threads 4 --cache "$out/cache" \
    $run $(source_arg "$run") +period_ns=$period > "$log" 2>&1
  code=$?
  last=$(grep -v '^poppy: \|^\s*$\|^FIGURE control_samples' "$log" | tail -1)
  samples=$(sed -n 's/^FIGURE control_samples \([0-9]*\) \([0-9]*\) unknown \([0-9]*\)$/\1 \2 \3/p' "$log")
  read -r sym_samples rpt_samples unknown <<< "${samples:-0 0 -1}"
  [ "$unknown" -gt 0 ] && unknown_total=$((unknown_total + unknown))
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qi 'BENCH FAIL\|error\|assertion' "$log" \
      && [ "$sym_samples" -gt 0 ] && [ "$rpt_samples" -gt 0 ] && [ "$unknown" -eq 0 ]; then
    passed=$((passed + 1))
    printf '%-16s pass  %s clk_sym and %s clk_rpt samples without X\n' "$name" "$sym_samples" "$rpt_samples"
  else
    failed=$((failed + 1))
    printf '%-16s FAIL  exit %s, %s unknown control samples\n' "$name" "$code" "${samples:+$unknown}"
    grep -i 'BENCH FAIL\|error\|assertion' "$log" | head -3 | sed 's/^/    /'
  fi
done
echo "$passed passed, $failed failed"
verdict=$([ $failed -eq 0 ] && [ $passed -gt 0 ] && echo PASS || echo FAIL)
echo "four_state $unknown_total 0 $verdict" > "$out/four_state.txt"
[ "$verdict" = PASS ]
