#!/bin/sh
# Runs the datapath unit benches: model vectors for each unit, at four and two
# texels a clock for the filter units. Usage: run.sh [count] [seed]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/datapath/unit}
count=${1:-5000}
seed=${2:-1}
cells=${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
here=$root/tests/unit/datapath
mkdir -p "$build"

run() {
  name=$1
  unit=$2
  texels=$3
  python3 "$here/datapath_vectors.py" "$name" "$build/$name.hex" --count "$count" --seed "$seed"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
    --top-module tb_datapath_unit -GUNIT="$unit" -GTEXELS_PER_CLOCK="$texels" \
    -Mdir "$build/obj_${name}_$texels" -o tb \
    "$root"/rtl/tmu_addr1.sv "$root"/rtl/tmu_addr2.sv "$root"/rtl/tmu_bump.sv "$root"/rtl/tmu_env.sv \
    "$root"/rtl/tmu_input_skid.sv "$root"/rtl/tmu_texcoord.sv "$root"/rtl/tmu_texwrap.sv "$root"/rtl/tmu_lerp.sv \
    "$root"/rtl/tmu_bilinear.sv "$root"/rtl/tmu_mul_booth.sv "$root"/rtl/tmu_mul_csa.sv \
    "$root"/rtl/tmu_clock_gate.sv "$cells" \
    "$here/tb_datapath_unit.sv" > "$build/build_${name}_$texels.log" 2>&1 \
    || { cat "$build/build_${name}_$texels.log"; exit 1; }
  "$build/obj_${name}_$texels/tb" +vectors="$build/$name.hex" +verilator+seed+"$seed" \
    > "$build/run_${name}_$texels.log" 2>&1 || true
  grep -E "^(unit|error|PASS|FAIL|%)" "$build/run_${name}_$texels.log" | head -n 20
  grep -q '^PASS$' "$build/run_${name}_$texels.log"
}

run addr1 1 4
run addr2 3 4
run bump 2 4
run bump 2 2
run env 4 4
run env 4 2
