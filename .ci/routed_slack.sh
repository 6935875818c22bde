#!/usr/bin/env bash
# worst setup and hold of a level's routed database at both corners, from the flow's extracted report; a
# negative slack passes only while signoff/pending lists it under LEVEL_routed_setup or LEVEL_routed_hold
set -uo pipefail
level=$1
status=0
for corner in ss ff; do
  summary=build/$level/final.$corner.summary.txt
  if [ ! -f "$summary" ]; then
    echo "FAIL  $level $corner: no $summary"
    status=1
    continue
  fi
  for check in setup hold; do
    slack=$(sed -n "s/^$check worst slack \([-0-9.]*\) ps.*/\1/p" "$summary")
    if [ -z "$slack" ]; then
      echo "FAIL  $level $corner $check: no slack in $summary"
      status=1
    elif awk -v s="$slack" 'BEGIN { exit !(s >= 0) }'; then
      echo "PASS  $level $corner $check: $slack ps"
    elif grep -q "^${level}_routed_$check " signoff/pending 2>/dev/null; then
      echo "OPEN  $level $corner $check: $slack ps, listed in signoff/pending"
    else
      echo "FAIL  $level $corner $check: $slack ps"
      status=1
    fi
  done
done
exit $status
