#!/bin/sh
# Builds the second-cache unit bench with Verilator and runs its cases. Usage: run.sh [case...]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/cache2/unit}
rtl=${RTL:-$root/rtl}
cells=${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"
verilator --binary --timing --assert --x-assign unique --x-initial unique -j 4 -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
  --top-module tb_fetch2 -Mdir "$build" -o tb_fetch2 \
  "$rtl"/tmu_fetch2*.sv \
  "$rtl/tmu_ram_256x32.sv" \
  "$rtl/tmu_clock_gate.sv" \
  "$root/sim/macros/fakeram7_256x32.sv" \
  "$cells" \
  "$root/tests/unit/fetch2/tb_fetch2.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

status=0
for name in ${*:-hits misses dr1_two_misses_one_block dr1_victim_then_hit dr1_victim_then_hit_held dr2_held_class_retakes dr2_held_by_l2_backpressure skid_patch queue_full backpressure invalidate_after_drain random reset}; do
  "$build/tb_fetch2" +test="$name" +verilator+rand+reset+2 +verilator+seed+"${SEED:-1}" > "$build/$name.log" 2>&1 || true
  printf '%-28s %s\n' "$name" "$(grep -E '^(BENCH|%Error)' "$build/$name.log" | head -n 1)"
  grep -q '^BENCH PASS' "$build/$name.log" || status=1
done
exit $status
