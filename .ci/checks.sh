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

# the flow at full size, as far as it goes, then the early sign-off and the floorplan check of each level
wait $part_flow
step part-flow test "$(cat build/ci/part-flow.status)" = 0
tail -5 build/ci/part-flow.log
step part-views make abstract-part
step part-route-drc bash .ci/router_drc.sh part
step top-flow make top
step power-views make power-views
signoff_step part-early signoff/nce_part.toml --early build/part/detail_place.def --out build/ci/signoff/part-early
signoff_step top-early signoff/nce_top.toml --early build/top/detail_place.def --out build/ci/signoff/top-early
step part-floorplan make check-part
step top-floorplan make check-top

# the last netlist of each level against the RTL (the partition's filled database, the top's placed
# one), scan shift through every chain, and the reset
step reset-sim make reset-sim
step part-scan-sim make scan-sim-part VERIF_STAGE=fill
step top-scan-sim make scan-sim-top
step part-equiv make equiv-part VERIF_STAGE=fill
step top-equiv make equiv-top

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
