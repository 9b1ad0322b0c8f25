#!/bin/bash
# Function checks, the reset and latency simulations, the release 1.2 patch's
# benches, the flow through global placement, constraints and taps on the
# placed database, and the floorplan and scan targets. Each step is counted;
# the last line gives the totals.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAIL"
  fi
}

# signoff prints SIGNOFF PARTIAL (exit 0) when every check it ran passed or is pending
signoff_step() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  test "${PIPESTATUS[0]}" -eq 0 && grep -q "^SIGNOFF PARTIAL" "$log" && ! grep -q "^FAIL\|^ERROR" "$log"
}

# Release 1.2: the top-level bench on a fresh patched copy
eco_bench() {
  make eco-src && signoff_step build/ci/eco.log signoff/tmu_eco.toml --only design,bench --out build/signoff/ci-eco -j 8
}

mkdir -p build/ci
placed=build/flow/results/asap7/tmu/base/3_3_place_gp.odb

# The release 1.2 benches run beside the other steps, since their simulator
# build alone takes about five minutes; they are counted at the end.
( eco_bench > build/ci/eco_bench.out 2>&1; echo $? > build/ci/eco_bench.status ) &
eco_pid=$!

step "function: lock, design, bench, coverage, mutants" \
  signoff_step build/ci/function.log signoff/tmu.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j 8
step "four-state reset simulation" \
  bash scripts/reset_sim.sh
step "hit latency to the second tags" \
  bash scripts/tag_latency.sh
step "flow through global placement" \
  make gplace FLOW_THREADS=8
step "constraints and taps on the placed database" \
  signoff_step build/ci/early.log signoff/tmu.toml --early "$placed" -j 8
step "floorplan and scan targets" \
  make floorplan-check FLOORPLAN_CHECK_DB="$placed"

wait $eco_pid
cat build/ci/eco_bench.out
step "release 1.2: bench on the patched RTL" \
  test "$(cat build/ci/eco_bench.status 2> /dev/null)" = 0
step "release 1.2: unit benches on the patched RTL" \
  make eco-unit

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
