#!/bin/bash
# Builds and runs the top-level reset bench with Icarus. DESIGN_JSON names the design (default design.json).
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/top/unit}
mkdir -p "$build"
cd "$root"

for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || { echo "FAIL tb_tmu_resets: $tool not found"; exit 1; }
done
sources=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "${DESIGN_JSON:-design.json}") \
  || { echo "FAIL tb_tmu_resets: cannot read the design's file list"; exit 1; }

# shellcheck disable=SC2086
timeout 300 iverilog -g2012 -gsupported-assertions -s tb_tmu_resets -o "$build/tb_tmu_resets.vvp" \
  tests/unit/control/ICGx1_ASAP7_75t_R.sv $sources sim/macros/*.sv tests/unit/top/tb_tmu_resets.sv \
  > "$build/build.log" 2>&1 \
  || { grep -v "constant selects in always_" "$build/build.log" | tail -n 30; echo "FAIL tb_tmu_resets: build"; exit 1; }

timeout 300 vvp -n "$build/tb_tmu_resets.vvp" > "$build/run.log" 2>&1
status=$?
grep -E "^(ERROR|PASS|FAIL)|trials" "$build/run.log"
if [ "$status" -ne 0 ]; then
  echo "FAIL tb_tmu_resets: simulation exit status $status"
  exit 1
fi
grep -q "^PASS tb_tmu_resets" "$build/run.log"
