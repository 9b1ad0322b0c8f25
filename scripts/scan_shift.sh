#!/bin/bash
# Scan shift simulation through every chain of a tmu database or netlist.
# Usage: scripts/scan_shift.sh [DESIGN.odb | NETLIST.v]   (default: SCAN_DESIGN, then the final database)
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-${SCAN_DESIGN:-$root/build/flow/results/asap7/tmu/base/6_final.odb}}
work=${SCAN_WORK:-$root/build/gate/scan}
threads=${SCAN_THREADS:-4}

fail() {
  echo "SCAN FAIL $*"
  exit 1
}

for tool in openroad verilator python3; do
  command -v $tool > /dev/null || fail "no $tool"
done
test -f "$design" || fail "no design $design"
mkdir -p "$work"
start=$SECONDS

# Netlist and cell models
python3 "$root/scripts/gate_cells.py" "$design" "$work" || fail "no cell models for $design"

# Chains traced in the netlist
python3 "$root/scripts/scan_shift.py" "$work/tmu.v" "$work/cells.json" "$work/chains.args" \
  || fail "chain tracing"

# Simulator
# The build is reused while the netlist, the models and the bench are unchanged.
sources=("$work/cells.v" "$work/tmu.v" "$root"/sim/macros/*.sv "$root/tb/tmu_scan_tb.sv")
stamp=$( (verilator --version; cat "${sources[@]}") | sha256sum)
if [ ! -x "$work/obj/scan_sim" ] || [ "$(cat "$work/obj/stamp" 2> /dev/null)" != "$stamp" ]; then
  rm -rf "$work/obj"
  echo "scan: building the simulator"
  verilator --binary --timing -j "$threads" --build-jobs "$threads" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    --top-module tmu_scan_tb -Mdir "$work/obj" -o scan_sim "${sources[@]}" > "$work/build.log" 2>&1 \
    || fail "verilator build, see $work/build.log"
  echo "$stamp" > "$work/obj/stamp"
fi

# Shift
# SCAN_PLUSARGS come first, so they take precedence over the traced settings.
# shellcheck disable=SC2046,SC2086
timeout 300 "$work/obj/scan_sim" ${SCAN_PLUSARGS:-} $(cat "$work/chains.args") > "$work/sim.log" 2>&1
status=$?
grep "^SCAN" "$work/sim.log"
test $status -eq 0 || fail "simulator exit $status, see $work/sim.log"
test "$(grep -c "^SCAN chain .*: PASS$" "$work/sim.log")" -eq 8 || fail "not every chain shifted, see $work/sim.log"
grep -q "^SCAN PASS" "$work/sim.log" || fail "see $work/sim.log"
echo "scan: $design, $((SECONDS - start)) s"
