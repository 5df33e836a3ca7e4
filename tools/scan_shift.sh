#!/bin/bash
# Shifts a pattern through every scan chain of a netlist in Poppy, at the 50 ns shift clock
#
#   tools/scan_shift.sh NETLIST STITCH_LOG OUT
#
# The chain lengths come from the stitch report in the placement log
# ("scan: chain N in CLOCK, M flops").
set -u -o pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 3 ]; then
  echo "usage: tools/scan_shift.sh NETLIST STITCH_LOG OUT" >&2
  exit 2
fi
netlist=$1
stitch_log=$2
out=$3
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=tb/sram_macro.v
mkdir -p "$out"

fail() {
  echo "scan: FAIL $1"
  echo "scan_shift n/a 0 FAIL" > "$out/scan.txt"
  exit 1
}

for file in "$netlist" "$stitch_log" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram"; do
  [ -f "$file" ] || fail "missing $file"
done

# Chain lengths
sed -n 's/^scan: chain \([0-9]*\) in [a-z_]*, \([0-9]*\) flops$/\1 \2/p' "$stitch_log" > "$out/chains.txt"
chains=$(wc -l < "$out/chains.txt")
[ "$chains" -eq 9 ] || fail "$stitch_log reports $chains chains, expected 9"

printf '%s\n' "-v $cells/primitives.v" "-v $cells/sky130_fd_sc_hd.v" "-v $sram" \
  "$netlist" tb/scan_shift_tb.sv > "$out/files.f"

timeout 1200 poppy sim -f "$out/files.f" --top scan_shift_tb --timescale 1ns/1ps -nospecify \
  +define+FUNCTIONAL +define+UNIT_DELAY= --threads 4 --build-threads 4 --cache "$out/cache" \
  +chains="$out/chains.txt" +period_ns=50 > "$out/scan.log" 2>&1
code=$?
grep -E '^(chain [0-9]|FIGURE|ERROR)' "$out/scan.log" | head -20
errors=$(sed -n 's/^FIGURE scan_errors \([0-9]*\)$/\1/p' "$out/scan.log")
last=$(grep -v '^poppy: \|^\s*$' "$out/scan.log" | tail -1)
checked=$(grep -c '^chain [0-9]*: [0-9]* flops, 256 bits checked$' "$out/scan.log")
if [ $code -ne 0 ] || [ "$last" != "SCAN PASS" ] || [ "$checked" -ne 9 ] || grep -q '^ERROR' "$out/scan.log"; then
  echo "scan_shift ${errors:-n/a} 0 FAIL" > "$out/scan.txt"
  echo "scan: FAIL (exit $code, ${errors:-no} bit errors), see $out/scan.log"
  exit 1
fi
echo "scan_shift 0 0 PASS" > "$out/scan.txt"
echo "scan: PASS, 9 chains of $(awk '{ print $2 }' "$out/chains.txt" | paste -sd/ -) flops"
