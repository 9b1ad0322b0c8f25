#!/bin/bash
# Function checks, the unit benches and the top-level reset run, the reset and
# latency simulations, the flow through global placement, constraints and taps
# on the placed database, and the floorplan and scan targets. Each step is
# counted; the last line gives the totals.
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

mkdir -p build/ci
placed=build/flow/results/asap7/tmu/base/3_3_place_gp.odb

# Unit runs, in the background on four threads and counted at the end
unit_runs=(control datapath fetch1 fetch2 top model)
unit_run() {
  case $1 in
    model) python3 model/test_tmu_model.py ;;
    *) bash "tests/unit/$1/run.sh" ;;
  esac
}
rm -f build/ci/unit_*.status
(
  export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
  for run in "${unit_runs[@]}"; do
    start=$SECONDS
    unit_run "$run" > "build/ci/unit_$run.out" 2>&1
    echo $? > "build/ci/unit_$run.status"
    echo "$run: $((SECONDS - start)) s" >> "build/ci/unit_$run.out"
  done
) &
unit_pid=$!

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

wait $unit_pid
for run in "${unit_runs[@]}"; do
  tail -n 30 "build/ci/unit_$run.out" 2> /dev/null
  step "unit: $run" test "$(cat "build/ci/unit_$run.status" 2> /dev/null)" = 0
done

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
