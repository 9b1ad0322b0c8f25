#!/bin/bash
# Idle and full-load standard-cell power of a tmu database at TT and SS, from
# the workload run of the top-level bench on its netlist.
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

# Power of both windows, one session a corner
for corner in TT SS; do
  log=$work/power_${corner,,}.log
  POWER_CORNER=$corner \
  POWER_DB=$design \
  POWER_SDC=$root/constraints/tmu.sdc \
  POWER_SPEF=$spef \
  POWER_SCOPE=${POWER_SCOPE:-tmu_power_top/bench/dut} \
  POWER_LOAD_VCD=$work/load.vcd \
  POWER_IDLE_VCD=$work/idle.vcd \
  POWER_LOAD_WINDOW="$load_start to $load_end" \
  POWER_IDLE_WINDOW="$idle_start to $idle_end" \
    timeout 1800 openroad -no_init -exit -threads "$threads" "$root/scripts/power.tcl" > "$log" 2>&1
  status=$?
  grep "^POWER\|^FIGURE" "$log"
  test $status -eq 0 || fail "$corner: openroad exit $status, see $log"
done

# Figures of both corners
declare -A figures
for corner in tt ss; do
  for name in supply_${corner}_v idle_power_${corner}_mw load_power_${corner}_mw idle_leakage_${corner}_mw \
              load_leakage_${corner}_mw load_switching_${corner}_mw idle_ratio_${corner}_pct; do
    value=$(sed -n "s/^FIGURE $name //p" "$work/power_$corner.log")
    [[ "$value" =~ ^[0-9]+\.?[0-9]*$ ]] || fail "no $name in $work/power_$corner.log"
    figures[$name]=$value
  done
done

# Switching against supply
# Both corners switch the same nets at the same activity, so their switching
# power should differ by the square of the supply. The SS pin capacitances
# are some 7% below TT's, so the measured ratio sits a few percent under it.
# A supply taken from anywhere but the libraries shows here.
read -r measured expected < <(awk -v tt="${figures[load_switching_tt_mw]}" -v ss="${figures[load_switching_ss_mw]}" \
  -v tt_supply="${figures[supply_tt_v]}" -v ss_supply="${figures[supply_ss_v]}" \
  'BEGIN { printf "%.3f %.3f\n", (tt > 0 ? ss / tt : 0), (ss_supply / tt_supply) ^ 2 }')
echo "power: full-load switching SS/TT $measured, supply ratio squared $expected"
awk -v measured="$measured" -v expected="$expected" 'BEGIN { exit !(measured < 0.9 * expected || measured > 1.1 * expected) }' \
  && fail "switching SS/TT $measured is not the supply ratio squared $expected"

# Worse corner
read -r ratio worse < <(awk -v tt="${figures[idle_ratio_tt_pct]}" -v ss="${figures[idle_ratio_ss_pct]}" \
  'BEGIN { if (ss >= tt) print ss, "SS"; else print tt, "TT" }')
echo "FIGURE idle_ratio_pct $ratio"
awk -v ratio="$ratio" -v limit="$POWER_MAX_RATIO_PCT" 'BEGIN { exit !(ratio > limit) }' \
  && fail "idle ratio $ratio% at $worse above $POWER_MAX_RATIO_PCT%"
echo "POWER PASS idle ratio $ratio% at $worse within $POWER_MAX_RATIO_PCT%"
echo "power: $design, $((SECONDS - start)) s"
