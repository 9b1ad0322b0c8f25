#!/bin/sh
# Builds and runs the first-cache unit bench with Verilator; extra arguments go to the
# simulation (for example +test=clamp).
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/cache1/unit}
rtl=${RTL:-$root/rtl}
cells=${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$build"
verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
  --top-module tb_fetch1 -Mdir "$build" -o tb_fetch1 \
  -I"$root/tests/unit/fetch1" \
  "$rtl/tmu_pkg.sv" \
  "$rtl"/tmu_fetch1*.sv \
  "$rtl/tmu_ram_64x28.sv" \
  "$rtl/tmu_regfile_128x64.sv" \
  "$rtl/tmu_clock_gate.sv" \
  "$root/sim/macros/fakeram7_64x28.sv" \
  "$root/sim/macros/fakeregfile_128x64.sv" \
  "$cells" \
  "$root/tests/unit/fetch1/tb_fetch1.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }
"$build/tb_fetch1" "$@" | tee "$build/run.log"
grep -q '^PASS$' "$build/run.log"
