#!/bin/bash
# Hit latency to the second cache's allocate stage. Usage: tag_latency.sh [plusarg...]   (DESIGN_JSON names the design, default design.json)
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/own/tag}
mkdir -p "$build"
cd "$root"

command -v verilator > /dev/null || { echo "TAG FAIL verilator not found"; exit 1; }
design_json=${DESIGN_JSON:-design.json}
sources=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design_json") \
  || { echo "TAG FAIL cannot read $design_json"; exit 1; }

# shellcheck disable=SC2086
timeout 1200 verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module tmu_tag_tb -Mdir "$build/obj" -o tmu_tag_tb \
  tests/unit/control/ICGx1_ASAP7_75t_R.sv sim/macros/*.sv $sources \
  tb/tmu_tb_l2.sv tb/tmu_tag_tb.sv > "$build/build.log" 2>&1 \
  || { tail -n 30 "$build/build.log"; echo "TAG FAIL build"; exit 1; }

timeout 600 "$build/obj/tmu_tag_tb" "$@" > "$build/run.log" 2>&1
status=$?
grep -E "^(INFO|FIGURE|ERROR|TAG|%Error|%Warning)|%Fatal" "$build/run.log"
if [ "$status" -ne 0 ]; then
  echo "TAG FAIL simulation exit status $status"
  exit 1
fi
grep -q "^TAG PASS" "$build/run.log" && grep -q "^FIGURE second_tag_latency_cycles" "$build/run.log"
