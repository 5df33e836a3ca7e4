#!/bin/bash
# Runs reset_rpt on copies of the RTL whose report side breaks the reset rules
#
#   tb/reset_faults.sh    DESIGN_JSON names another configuration
#
# Each copy must fail with the message given below, and the last copy, whose
# early word is cleared by the reset as the interface allows, must pass.
set -u -o pipefail
cd "$(dirname "$0")/.."

design_json=${DESIGN_JSON:-design.json}
config=$(basename "$design_json" .json)
work=build/reset_faults/$config

read_design() {
  python3 -c "import json; d = json.load(open('$design_json')); print($1)"
}
rtl=$(read_design "' '.join(d['files'])") || exit 2
bench=$(read_design "' '.join(d['bench']['files'])") || exit 2
top=$(read_design "d['bench']['top']") || exit 2
period=$(read_design "d['clocks'][0]['period_ns']") || exit 2
run=$(read_design "[r for r in d['bench']['plusargs'] if '+test=reset_rpt' in r.split()][0]") || exit 2
models=$(tb/run_bench.sh --models-only | tail -1) || { echo "FAIL: no model files"; exit 2; }
[ -n "$models" ] || { echo "FAIL: no model files"; exit 2; }
for model in $models; do
  [ -f "$model" ] || { echo "FAIL: no model file $model"; exit 2; }
done
report=$(echo $rtl | tr ' ' '\n' | grep '/fsync_report\.sv$')
[ -n "$report" ] || { echo "FAIL: no fsync_report.sv in $design_json"; exit 2; }

# Patches of fsync_report.sv, applied to the rpt_valid register
patch_fault() {
  python3 - "$1" "$2" <<'EOF'
import re, sys
fault, path = sys.argv[1], sys.argv[2]
text = open(path).read()
block = re.compile(r"always_ff @\(posedge clk_rpt or negedge rst_rpt_n\) begin\n"
                   r"    if \(!rst_rpt_n\) begin\n      rpt_valid <= 1'b0;")
if len(block.findall(text)) != 1:
    sys.exit("rpt_valid register not found")
if fault == "reset_offer":
    new = ("always_ff @(posedge clk_rpt or negedge rst_rpt_n) begin\n"
           "    if (!rst_rpt_n) begin\n      rpt_valid <= request_seen;")
else:
    release = "0.1" if fault == "early_cleared" else "19.5"
    new = ("logic power_on_set = 1'b0;\n"
           f"  initial begin\n    #0.5 power_on_set = 1'b1;\n    #{release} power_on_set = 1'b0;\n  end\n\n"
           "  always_ff @(posedge clk_rpt or negedge rst_rpt_n or posedge power_on_set) begin\n"
           "    if (power_on_set) begin\n      rpt_valid <= 1'b1;\n"
           "    end else if (!rst_rpt_n) begin\n      rpt_valid <= 1'b0;")
open(path, "w").write(block.sub(new, text))
EOF
}

# Copy, expected outcome
faults=(
  "reset_offer|BENCH FAIL: rpt_valid high in the report reset"
  "early_held|BENCH FAIL: rpt_valid high in the report reset"
  "early_cleared|BENCH PASS"
)
failed=0
for entry in "${faults[@]}"; do
  fault=${entry%%|*}
  expected=${entry#*|}
  copy=$work/$fault
  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  files=""
  for file in $rtl; do
    cp "$file" "$copy/rtl/" || exit 2
    files="$files $copy/rtl/$(basename "$file")"
  done
  if ! patch_fault "$fault" "$copy/rtl/$(basename "$report")"; then
    echo "FAIL: $fault could not be patched"
    failed=$((failed + 1))
    continue
  fi

  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module "$top" -Mdir "$copy/obj" -o bench \
    $models $files $bench > "$copy/build.log" 2>&1
  if [ $? -ne 0 ]; then
    echo "FAIL: $fault did not build, see $copy/build.log"
    failed=$((failed + 1))
    continue
  fi

  # shellcheck disable=SC2086
  timeout 120 "$copy/obj/bench" $run +period_ns=$period > "$copy/run.log" 2>&1
  code=$?
  if [ $code -eq 124 ]; then
    echo "FAIL: $fault timed out"
    failed=$((failed + 1))
  elif [ "$expected" = "BENCH PASS" ]; then
    if [ $code -eq 0 ] && [ "$(grep -v '^- ' "$copy/run.log" | tail -1)" = "BENCH PASS" ] \
        && ! grep -q 'BENCH FAIL\|%Error' "$copy/run.log"; then
      echo "$fault: passes as expected"
    else
      echo "FAIL: $fault should pass"
      grep 'BENCH FAIL\|%Error' "$copy/run.log" | head -3 | sed 's/^/    /'
      failed=$((failed + 1))
    fi
  elif grep -q "^$expected" "$copy/run.log"; then
    echo "$fault: $(grep -m1 "^$expected" "$copy/run.log")"
  else
    echo "FAIL: $fault was not caught, expected '$expected'"
    grep 'BENCH' "$copy/run.log" | head -3 | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done
echo "$(( ${#faults[@]} - failed )) of ${#faults[@]} copies as expected"
[ $failed -eq 0 ]
