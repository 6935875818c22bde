#!/usr/bin/env bash
# verif/check.sh NAME LOG COMMAND..: runs one check, keeps its output in LOG, and ends on one PASS or FAIL line
set -uo pipefail
name=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(($(date +%s) - start))
if [ "$status" -eq 0 ]; then
  echo "PASS  $name ($seconds s)"
else
  tail -25 "$log"
  echo "FAIL  $name (exit $status, $seconds s), see $log"
fi
exit "$status"
