#!/bin/bash
# Four-state reset simulation of tmu in Icarus. Usage: reset_sim.sh [plusarg...]   (DESIGN_JSON names the design, default design.json)
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/own/reset}
mkdir -p "$build"
cd "$root"

# The kit's own model of the clock gate cell, so that the gated clocks are four-state too
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || { echo "RESET FAIL $tool not found"; exit 1; }
done
test -f "$cells" || { echo "RESET FAIL no cell models at $cells"; exit 1; }
design_json=${DESIGN_JSON:-design.json}
sources=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design_json") \
  || { echo "RESET FAIL cannot read $design_json"; exit 1; }

# Icarus 13 cannot compile concurrent assertions (assert property), so -gsupported-assertions
# leaves them out; the Verilator testbench runs them. Its "constant selects in always_*" notes
# only widen a process's sensitivity list.
# shellcheck disable=SC2086
timeout 300 iverilog -g2012 -gsupported-assertions -s tmu_reset_tb -o "$build/tmu_reset_tb.vvp" \
  tb/tmu_reset_tb.sv $sources sim/macros/*.sv "$cells" > "$build/build.log" 2>&1 \
  || { grep -v "constant selects in always_\|ifnone with an edge" "$build/build.log" | tail -n 30; echo "RESET FAIL build"; exit 1; }

timeout 300 vvp -n "$build/tmu_reset_tb.vvp" "$@" > "$build/run.log" 2>&1
status=$?
grep -E "^(INFO|ERROR|RESET)" "$build/run.log"
if [ "$status" -ne 0 ]; then
  echo "RESET FAIL simulation exit status $status"
  exit 1
fi
grep -q "^RESET PASS" "$build/run.log"
