#!/usr/bin/env bash
# verif/flat_timing.sh RUN: times the top flat in func and shift at SS and FF, four sessions side by side;
# RUN is the layout tool's command line for verif/flat_timing.tcl, with $log where its output goes
set -uo pipefail
run=$1
out=${OUT:-build/flat}
mkdir -p "$out"
start=$(date +%s)

tags=()
pids=()
for mode in func shift; do
  for corner in SS FF; do
    tag=$mode.$(echo "$corner" | tr A-Z a-z)
    log=$out/$tag.log
    rm -f "$out/$tag.summary.txt"
    (export MODE=$mode CORNER=$corner OUT=$out; eval "$run") &
    tags+=("$tag")
    pids+=("$!")
  done
done

status=0
for index in "${!tags[@]}"; do
  tag=${tags[$index]}
  wait "${pids[$index]}"
  code=$?
  summary=$(cat "$out/$tag.summary.txt" 2>/dev/null || grep -h "^FAIL\|Error" "$out/$tag.log" | tail -1 | sed 's/^FAIL  flat timing: //')
  if [ "$code" -eq 0 ]; then
    echo "PASS  flat timing $tag: $summary"
  else
    echo "FAIL  flat timing $tag (exit $code): $summary, see $out/$tag.log"
    status=1
  fi
done
echo "flat timing: $(($(date +%s) - start)) s"
exit "$status"
