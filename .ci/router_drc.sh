#!/usr/bin/env bash
# router violations left in a level's filled database; a count above zero passes only while
# signoff/pending lists it under LEVEL_router_drc
set -uo pipefail
level=$1
report=build/$level/fill.drc.rpt
if [ ! -f "$report" ]; then
  echo "FAIL  $level router violations: no $report"
  exit 1
fi
count=$(grep -c "violation type" "$report")
if [ "$count" -eq 0 ]; then
  echo "PASS  $level router violations: 0"
  exit 0
fi
if grep -q "^${level}_router_drc " signoff/pending 2>/dev/null; then
  echo "OPEN  $level router violations: $count, listed in signoff/pending"
  exit 0
fi
echo "FAIL  $level router violations: $count"
exit 1
