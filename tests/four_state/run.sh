#!/bin/sh
# Four-state simulation of the control outputs after power-up, on the RTL or on a netlist (NETLIST=...), in Icarus
set -eu

repo=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${RTL_DIR:-$repo/rtl}" && pwd)
build=${BUILD:-$repo/build/tests/four_state}
seed=${SEED:-1}
netlist=${NETLIST:-}
mkdir -p "$build"

# Kit cell wrappers and the design's sources
if [ -z "$netlist" ]; then
  python3 "$repo/tests/kit_cells.py" --rtl "$rtl" --out "$build"
  design="$rtl/finch_dec_pkg.sv $(ls "$rtl"/*.sv | grep -v '/finch_dec_pkg\.sv$')"
  cells="$build/kit_cells.f"
  limit=300
else
  if [ ! -f "$netlist" ]; then
    echo "FOUR-STATE FAIL: no netlist $netlist"
    exit 1
  fi
  echo "netlist $netlist: zero-delay simulation with the kit's cell models and sim/ macro models"
  python3 "$repo/tests/netlist_cells.py" --netlist "$netlist" --out "$build"

  # Synchronous-reset flip-flops take their data input split on their own state, because a reset
  # term that reads the flip-flop's own output twice stays unknown in four-state simulation.
  if ! python3 "$repo/tests/four_state/own_state_split.py" --netlist "$netlist" --out "$build/netlist_split.v"; then
    echo "FOUR-STATE FAIL: own-state split"
    exit 1
  fi
  design="-DNETLIST $build/netlist_split.v"
  cells="$build/netlist_cells.f"
  limit=600
fi

# Compile
# Icarus warns about the kit models' specify blocks and about part selects in always_comb; both are harmless here.
if ! iverilog -g2012 -o "$build/finch_four_state_tb.vvp" -s finch_four_state_tb \
    "$repo/tests/four_state/finch_four_state_tb.sv" $design "$repo"/sim/*.v \
    -f "$cells" > "$build/compile.log" 2>&1; then
  tail -n 20 "$build/compile.log"
  echo "FOUR-STATE FAIL: compile"
  exit 1
fi

# One simulation for each start, since each begins from power-up
failed=0
for start in normal dpll_stopped_low dpll_stopped_high low_rate; do
  log="$build/$start.log"
  status=0
  begin=$(date +%s)
  timeout "$limit" vvp -n "$build/finch_four_state_tb.vvp" +start="$start" +seed="$seed" +cases="$repo/tests/cases" \
    > "$log" 2>&1 || status=$?
  finish=$(date +%s)
  grep -E 'FOUR-STATE|checks' "$log" | head -n 25
  echo "$start: run time $((finish - begin)) s"
  if [ "$status" -ne 0 ] || ! grep -q "^FOUR-STATE PASS $start\$" "$log" || grep -q 'FOUR-STATE FAIL' "$log"; then
    echo "four-state $start: FAIL (log in $log)"
    failed=1
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "four-state: FAIL"
  exit 1
fi
echo "four-state: PASS"
