#!/bin/sh
# Scan shift simulation of a stitched netlist (Icarus)
set -eu

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$repo/build/tests/scan}
netlist=${SCAN_NETLIST:-$repo/build/flow/results/6_final.v}
chains=${SCAN_CHAINS:-$repo/build/flow/reports/scan_chains.txt}
mkdir -p "$build"

for file in "$netlist" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "SCAN FAIL: no $file"
    exit 1
  fi
done

# Expected lengths
# The stitch report gives each chain's scan_in port and length, and every scan flip-flop of the netlist must be on
# one of them.
sed -n 's/^scan_in\[\([0-9]*\)\]\t[^\t]*\t[^\t]*\t\([0-9]*\)\t.*/\1 \2/p' "$chains" > "$build/lengths.txt"
listed=$(awk '{ total += $2 } END { print total + 0 }' "$build/lengths.txt")
scan_flops=$(grep -cE '^ *SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' "$netlist" || true)
echo "scan flops in the netlist: $scan_flops, on chains in $chains: $listed"
if [ "$(wc -l < "$build/lengths.txt")" -ne 16 ] || [ "$listed" -ne "$scan_flops" ]; then
  echo "SCAN FAIL: the chain report does not cover the netlist's scan flip-flops"
  exit 1
fi

# Cell wrappers
python3 "$repo/tests/netlist_cells.py" --netlist "$netlist" --out "$build"

# Compile
# Icarus warns about the kit models' specify blocks; that is harmless here.
if ! iverilog -g2012 -o "$build/finch_scan_tb.vvp" -s finch_scan_tb \
    "$repo/tests/scan/finch_scan_tb.sv" "$netlist" "$repo"/sim/*.v \
    -f "$build/netlist_cells.f" > "$build/compile.log" 2>&1; then
  tail -n 20 "$build/compile.log"
  echo "SCAN FAIL: compile"
  exit 1
fi

# Flush
status=0
timeout 600 vvp -n "$build/finch_scan_tb.vvp" +lengths="$build/lengths.txt" > "$build/flush.log" 2>&1 || status=$?
grep -E '^(chain|SCAN)' "$build/flush.log" | head -n 60
if [ "$status" -ne 0 ] || ! grep -q '^SCAN PASS' "$build/flush.log" || grep -q '^SCAN FAIL' "$build/flush.log"; then
  echo "scan-flush: FAIL (log in $build/flush.log)"
  exit 1
fi
echo "scan-flush: PASS"
