#!/bin/bash
# Project checks of the targets that the sign-off command does not measure.
# Usage: scripts/own_checks.sh   (OWN_ODB names another database than the final one,
# OWN_DESIGN another design.json for the RTL simulations, OWN_VIEWS the views folder)
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/flow/results/asap7/tmu/base
design=${OWN_ODB:-$results/6_final.odb}
floorplan=${OWN_FLOORPLAN_ODB:-$results/2_1_floorplan.odb}
out=${OWN_OUT:-$root/build/own}
views=${OWN_VIEWS:-$root/build/views}
mkdir -p "$out"
cd "$root"

# Work folders of their own, so that two databases can be checked at once
export DESIGN_JSON=${OWN_DESIGN:-design.json}
export SCAN_WORK=$out/scan POWER_WORK=$out/power

failed=()
check() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "$name PASS"
  else
    echo "$name FAIL (log: $out/$name.log)"
    tail -n 5 "$out/$name.log"
    failed+=("$name")
  fi
  grep -E "^FIGURE" "$out/$name.log" || true
}

check scan_shift bash scripts/scan_shift.sh "$design"
check reset_sim env BUILD="$out/reset" bash scripts/reset_sim.sh
check tag_latency env BUILD="$out/tag" bash scripts/tag_latency.sh
check cell_figures env CELL_ODB="$design" CELL_FLOORPLAN_ODB="$floorplan" \
  openroad -no_init -exit -threads 1 scripts/cell_figures.tcl
check power bash scripts/power_windows.sh "$design"
check clock_latency bash scripts/clock_latency.sh "$design"
check hold_buffers bash scripts/hold_buffers.sh "$design"
check views bash scripts/views_check.sh "$views" "$design"

if [ ${#failed[@]} -ne 0 ]; then
  echo "own checks: ${#failed[@]} failed: ${failed[*]}"
  exit 1
fi
echo "own checks: all passed"
