#!/bin/sh
# Builds and runs the control unit benches with Verilator. Usage: run.sh [bench...]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/control/unit}
here=$root/tests/unit/control
mkdir -p "$build"

files() {
  case $1 in
    tb_pix_in) echo "$root/rtl/tmu_pix_in.sv" ;;
    tb_rob) echo "$root/sim/macros/fakeregfile_64x64.sv $root/rtl/tmu_clock_gate.sv $root/rtl/tmu_regfile_64x64.sv $root/rtl/tmu_rob.sv" ;;
    tb_l2) echo "$root/rtl/tmu_clock_gate.sv $root/rtl/tmu_l2.sv" ;;
    tb_csr) echo "$root/rtl/tmu_clock_gate.sv $root/rtl/tmu_sync.sv $root/rtl/tmu_reset_sync.sv $root/rtl/tmu_csr_port.sv $root/rtl/tmu_csr_core.sv $root/rtl/tmu_csr.sv" ;;
    *) echo "unknown bench $1" >&2; exit 1 ;;
  esac
}

status=0
for bench in ${*:-tb_pix_in tb_rob tb_l2 tb_csr}; do
  sources=$(files "$bench")
  # shellcheck disable=SC2086
  verilator --binary --timing --assert --x-assign unique --x-initial unique -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$bench" -Mdir "$build/$bench" -o "$bench" \
    "$here/ICGx1_ASAP7_75t_R.sv" $sources "$here/$bench.sv" > "$build/$bench.build.log" 2>&1 \
    || { cat "$build/$bench.build.log"; exit 1; }
  "$build/$bench/$bench" +verilator+rand+reset+2 +verilator+seed+"${SEED:-1}" > "$build/$bench.log" 2>&1 || true
  grep -E "^(PASS|FAIL|ERROR|%Error)" "$build/$bench.log" | head -n 10
  grep -q "^PASS $bench" "$build/$bench.log" || status=1
done
exit $status
