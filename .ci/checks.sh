#!/usr/bin/env bash
# the checks of every landing; a failed step is counted, and the run goes on to the end
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s), see $log"
    tail -20 "$log"
  fi
}

# an own check whose miss signoff/pending lists under KEY is counted as open, not failed
pending_step() {
  local name=$1
  local key=$2
  shift 2
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  elif grep -q "^$key " signoff/pending 2>/dev/null; then
    passed=$((passed + 1))
    echo "OPEN  $name ($((SECONDS - start)) s), listed in signoff/pending as $key"
    grep -h "^FAIL" "$log" | head -10
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s), see $log"
    tail -20 "$log"
  fi
}

# sign-off of a level or a part of it; SIGNOFF OPEN (every miss listed in signoff/pending) passes
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" -j 8
  grep -h "^SIGNOFF\|^FAIL\|^OPEN\|^PASS" "build/ci/$name.log" | head -30
}

step model python3 -m pytest -q -p no:cacheprovider model

# the partition's flow to GDS takes longest, so it runs beside the sign-off checks of the RTL
( make part > build/ci/part-flow.log 2>&1; echo $? > build/ci/part-flow.status ) &
part_flow=$!
signoff_step top-bench signoff/nce_top.toml --only lock,design,bench --out build/ci/signoff/top-bench
signoff_step part-bench signoff/nce_part.toml --only lock,design,bench --out build/ci/signoff/part-bench
signoff_step top-mutants signoff/nce_top.toml --only mutants --out build/ci/signoff/top-mutants
signoff_step top-coverage signoff/nce_top.toml --only coverage --out build/ci/signoff/top-coverage

# the flow at full size through detailed routing, the partition first, since the top reads its views
wait $part_flow
step part-flow test "$(cat build/ci/part-flow.status)" = 0
tail -5 build/ci/part-flow.log
step part-views make abstract-part
( make top-routed > build/ci/top-flow.log 2>&1; echo $? > build/ci/top-flow.status ) &
top_flow=$!
step part-route-drc bash .ci/router_drc.sh part
step part-slack bash .ci/routed_slack.sh part
step part-slvt make slvt-share-part

# the partition's checks run beside the top's flow: early sign-off, floorplan and scan targets, and its
# filled netlist against the RTL and through every chain
step power-views make power-views
signoff_step part-early signoff/nce_part.toml --early build/part/detail_place.def --out build/ci/signoff/part-early
step part-floorplan make check-part
step reset-sim make reset-sim
step part-scan-sim make scan-sim-part VERIF_STAGE=eco
step part-equiv make equiv-part VERIF_STAGE=eco
pending_step part-clocks part_clocks make clock-check-part

# the top's checks on its routed database, then flat timing across both levels
wait $top_flow
step top-flow test "$(cat build/ci/top-flow.status)" = 0
tail -5 build/ci/top-flow.log
step top-route-drc bash .ci/router_drc.sh top
step top-slack bash .ci/routed_slack.sh top
step top-slvt make slvt-share-top
signoff_step top-early signoff/nce_top.toml --early build/top/detail_place.def --out build/ci/signoff/top-early
step top-floorplan make check-top
step top-scan-sim make scan-sim-top VERIF_STAGE=eco
step top-equiv make equiv-top VERIF_STAGE=eco
pending_step top-clocks top_clocks make clock-check-top
pending_step flat-timing flat_timing make flat-timing

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
