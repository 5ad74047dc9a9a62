#!/usr/bin/env bash
# Synthesis through global placement, then the constraint, macro and supply checks
set -euo pipefail
cd "$(dirname "$0")/.."

build=${FLOW_BUILD:-build/flow}
sdc=${FLOW_SDC:-constraints/flow.sdc}
make -f flow/flow.mk flow-global-place FLOW_BUILD="$build" FLOW_SDC="$sdc"

log=$build/logs/ci_checks.log
status=0
FLOW_DB=$build/results/3_3_place_gp.odb FLOW_SDC=$sdc FLOW_REPORTS=$build/reports \
  openroad -no_init -no_splash -threads "${FLOW_THREADS:-4}" -exit -log "$log" flow/ci_checks.tcl > /dev/null || status=$?
grep -E '^(PASS|FAIL)  ' "$log" || true

# Unmatched objects in the SDC
unmatched=$(sed -n '/^BEGIN read_sdc/,/^END read_sdc/p' "$log" | grep -cE 'WARNING|ERROR' || true)
if [ "$unmatched" -ne 0 ]; then
  sed -n '/^BEGIN read_sdc/,/^END read_sdc/p' "$log" | grep -E 'WARNING|ERROR'
  echo "FAIL  $unmatched warnings while reading $sdc"
  status=1
else
  echo "PASS  $sdc reads without a warning"
fi

if [ "$status" -ne 0 ]; then
  echo "ci_place: FAIL"
  exit 1
fi
echo "ci_place: PASS"
