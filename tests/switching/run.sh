#!/bin/sh
# Live clock-switching simulation (Icarus)
set -eu

repo=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${RTL_DIR:-$repo/rtl}" && pwd)
build=${BUILD:-$repo/build/tests/switching}
seed=${SEED:-1}
switches=${SWITCHES:-100}
mkdir -p "$build"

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

# Run
# A run that ends without its PASS line, or that hangs, fails.
start=$(date +%s)
status=0
timeout 600 vvp -n "$build/finch_switch_tb.vvp" +seed="$seed" +switches="$switches" +cases="$repo/tests/cases" \
  > "$build/switch.log" 2>&1 || status=$?
end=$(date +%s)
cat "$build/switch.log"
echo "run time $((end - start)) s"
if [ "$status" -ne 0 ] || ! grep -q '^SWITCH PASS$' "$build/switch.log" || grep -q 'SWITCH FAIL' "$build/switch.log"; then
  echo "switching: FAIL (log in $build/switch.log)"
  exit 1
fi
echo "switching: PASS"
