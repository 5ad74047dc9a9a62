#!/bin/sh
# Live clock-switching simulation: RTL (Icarus), netlist at zero delay (NETLIST=..., Verilator), or netlist with the
# routed database's delays at one corner (NETLIST=... CORNER=slow|fast, Icarus)
set -eu

repo=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${RTL_DIR:-$repo/rtl}" && pwd)
build=${BUILD:-$repo/build/tests/switching}
seed=${SEED:-1}
switches=${SWITCHES:-100}
netlist=${NETLIST:-}
corner=${CORNER:-}
mkdir -p "$build"

if [ -n "$corner" ]; then
  exec "$repo/tests/switching/timed.sh"
fi

if [ -z "$netlist" ]; then
  # Kit cell wrappers
  python3 "$repo/tests/kit_cells.py" --rtl "$rtl" --out "$build"

  # Compile
  # Icarus warns about the kit models' specify blocks and about part selects in always_comb; both are harmless here.
  if ! iverilog -g2012 -o "$build/finch_switch_tb.vvp" -s finch_switch_tb \
      "$repo/tests/switching/finch_switch_tb.sv" "$rtl/finch_dec_pkg.sv" \
      $(ls "$rtl"/*.sv | grep -v '/finch_dec_pkg\.sv$') "$repo"/sim/*.v \
      -f "$build/kit_cells.f" > "$build/compile.log" 2>&1; then
    cat "$build/compile.log"
    echo "SWITCH FAIL: compile"
    exit 1
  fi
  simulation="vvp -n $build/finch_switch_tb.vvp"
  limit=600
else
  if [ ! -f "$netlist" ]; then
    echo "SWITCH FAIL: no netlist $netlist"
    exit 1
  fi
  echo "netlist $netlist: zero-delay simulation in Verilator (two-state) with the kit's cell models and sim/ macro models"

  # Kit cell wrappers
  python3 "$repo/tests/netlist_cells.py" --netlist "$netlist" --out "$build" --simulator verilator

  # Compile
  # The kit models' specify blocks are ignored, so every cell has zero delay. Verilator's warnings about the kit
  # models and the netlist are style only; any error still stops the build.
  # The routed netlist's compile takes about half an hour on a loaded machine, so the limit is an hour. A compile that
  # reaches it fails the check.
  rm -rf "$build/obj"
  start=$(date +%s)
  status=0
  timeout 3600 verilator --binary --timing -DNETLIST --top-module finch_switch_tb -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN -Wno-ZERODLY --x-assign fast --x-initial fast --threads 1 --build-jobs 4 -CFLAGS -O2 \
    -Mdir "$build/obj" "$repo/tests/switching/finch_switch_tb.sv" "$netlist" "$repo"/sim/*.v \
    -f "$build/netlist_cells.f" > "$build/compile.log" 2>&1 || status=$?
  end=$(date +%s)
  if [ "$status" -ne 0 ] || [ ! -x "$build/obj/Vfinch_switch_tb" ]; then
    grep -E '%Error|error' "$build/compile.log" | head -n 20 || true
    echo "SWITCH FAIL: compile (status $status, log in $build/compile.log)"
    exit 1
  fi
  echo "compile time $((end - start)) s"
  simulation="$build/obj/Vfinch_switch_tb"
  limit=1800
fi

# Run
# A run that ends without its PASS line, or that hangs, fails. The netlist runs 254 us of simulated time at about
# 290 ns a second, so it gets 30 minutes. Verilator's threads made it slower.
start=$(date +%s)
status=0
timeout "$limit" $simulation +seed="$seed" +switches="$switches" +cases="$repo/tests/cases" \
  > "$build/switch.log" 2>&1 || status=$?
end=$(date +%s)
cat "$build/switch.log"
echo "run time $((end - start)) s"
if [ "$status" -ne 0 ] || ! grep -q '^SWITCH PASS$' "$build/switch.log" || grep -q 'SWITCH FAIL' "$build/switch.log"; then
  echo "switching: FAIL (log in $build/switch.log)"
  exit 1
fi
echo "switching: PASS"
