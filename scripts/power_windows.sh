#!/bin/bash
# Idle and full-load standard-cell power of a tmu database, from the workload
# run of the top-level bench on its netlist.
# Usage: scripts/power_windows.sh [DESIGN.odb]   (default: POWER_DESIGN, then the final database;
# the flow's SPEF beside it, or POWER_SPEF)
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-${POWER_DESIGN:-$root/build/flow/results/asap7/tmu/base/6_final.odb}}
spef=${POWER_SPEF-${design%.odb}.spef}
work=${POWER_WORK:-$root/build/gate/power}
threads=${POWER_THREADS:-4}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}

# The specification's idle limit, and the least share of pins that the
# activity must cover for the figures to count
export POWER_MAX_RATIO_PCT=15
export POWER_MIN_ANNOTATED_PCT=90

fail() {
  echo "POWER FAIL $*"
  exit 1
}

for tool in openroad verilator python3; do
  command -v $tool > /dev/null || fail "no $tool"
done
case "$design" in
  *.odb) test -f "$design" || fail "no database $design" ;;
  *) fail "$design is not a database (.odb)" ;;
esac
if [ -z "$spef" ] || [ ! -f "$spef" ]; then
  fail "no SPEF ${spef:-given}"
fi
mkdir -p "$work"
start=$SECONDS

# Netlist and cell models
python3 "$root/scripts/gate_cells.py" "$design" "$work" || fail "no cell models for $design"

# Simulator
# The build is reused while the netlist, the models and the bench are unchanged.
sources=("$work/cells.v" "$work/tmu.v" "$root"/sim/macros/*.sv "$root/tb/tmu_tb_l2.sv" "$root/tb/tmu_tb.sv"
         "$root/tb/tmu_power_top.sv")
stamp=$( (verilator --version; cat "${sources[@]}") | sha256sum)
if [ ! -x "$work/obj/power_sim" ] || [ "$(cat "$work/obj/stamp" 2> /dev/null)" != "$stamp" ]; then
  rm -rf "$work/obj"
  echo "power: building the simulator"
  verilator --binary --timing --trace --trace-underscore -j "$threads" --build-jobs "$threads" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    --top-module tmu_power_top -Mdir "$work/obj" -o power_sim "${sources[@]}" > "$work/build.log" 2>&1 \
    || fail "verilator build, see $work/build.log"
  echo "$stamp" > "$work/obj/stamp"
fi
simulate() {
  timeout 900 "$work/obj/power_sim" +test=workload "+cases=$root/tests/cases" "$@"
}

# Workload run on the netlist, which also gives the windows
simulate > "$work/workload.log" 2>&1
grep "^FIGURE\|^BENCH" "$work/workload.log"
grep -q "^BENCH PASS" "$work/workload.log" || fail "the workload run fails on the netlist, see $work/workload.log"
figure() {
  sed -n "s/^FIGURE $1 //p" "$work/workload.log"
}
load_start=$(figure load_start_ns)
load_end=$(figure load_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
for value in "$load_start" "$load_end" "$idle_start" "$idle_end"; do
  [[ "$value" =~ ^[0-9]+\.?[0-9]*$ ]] || fail "the workload run gives no window times"
done

# Activity of each window, both runs at once
simulate "+dump_start_ns=$load_start" "+dump_end_ns=$load_end" "+dump_file=$work/load.vcd" > "$work/load.log" 2>&1 &
load_job=$!
simulate "+dump_start_ns=$idle_start" "+dump_end_ns=$idle_end" "+dump_file=$work/idle.vcd" > "$work/idle.log" 2>&1 &
idle_job=$!
wait $load_job || fail "load window run, see $work/load.log"
wait $idle_job || fail "idle window run, see $work/idle.log"
grep -q "^DUMP .* to " "$work/load.log" || fail "load window run ended early, see $work/load.log"
grep -q "^DUMP .* to " "$work/idle.log" || fail "idle window run ended early, see $work/idle.log"

# Dumps as OpenSTA reads them
python3 "$root/scripts/vcd_reals.py" "$work/load.vcd" || fail "load dump"
python3 "$root/scripts/vcd_reals.py" "$work/idle.vcd" || fail "idle dump"

# Power of both windows
POWER_DB=$design \
POWER_SDC=$root/constraints/tmu.sdc \
POWER_SPEF=$spef \
POWER_SCOPE=${POWER_SCOPE:-tmu_power_top/bench/dut} \
POWER_LOAD_VCD=$work/load.vcd \
POWER_IDLE_VCD=$work/idle.vcd \
POWER_LOAD_WINDOW="$load_start to $load_end" \
POWER_IDLE_WINDOW="$idle_start to $idle_end" \
  timeout 1800 openroad -no_init -exit -threads "$threads" "$root/scripts/power.tcl" > "$work/power.log" 2>&1
status=$?
grep "^POWER\|^FIGURE" "$work/power.log"
test $status -eq 0 || fail "openroad exit $status, see $work/power.log"
grep -q "^FIGURE idle_ratio_pct " "$work/power.log" || fail "no idle ratio, see $work/power.log"
grep -q "^POWER PASS" "$work/power.log" || fail "see $work/power.log"
echo "power: $design, $((SECONDS - start)) s"
