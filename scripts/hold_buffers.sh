#!/bin/bash
# Hold buffers of a routed tmu database by class, held to this release's limit.
# Usage: scripts/hold_buffers.sh [DESIGN.odb]   (default: the final database,
# with the flow's final SPEF beside it); HOLD_CLASSES=1 adds the classes
# (make hold-report)
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-$root/build/flow/results/asap7/tmu/base/6_final.odb}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
# Target: half of run r11's 5,149 hold buffers (README, Release 1.1). Bar:
# release 1.0.1's 5,174 (run r15). A target missed is reported, a bar fails.
export HOLD_BUFFERS_TARGET=${HOLD_BUFFERS_TARGET:-2600}
export HOLD_BUFFERS_BAR=${HOLD_BUFFERS_BAR:-5174}
fail() {
  echo "HOLD FAIL $*"
  exit 1
}
command -v openroad > /dev/null || fail "no openroad"
case "$design" in
  *.odb) test -f "$design" || fail "no database $design" ;;
  *) fail "$design is not a database (.odb)" ;;
esac
log=$(mktemp)
HOLD_DB=$design HOLD_SPEF=${HOLD_SPEF:-${design%.odb}.spef} HOLD_SDC=$root/constraints/tmu.sdc \
  openroad -no_init -exit -threads 1 "$root/scripts/hold_buffers.tcl" > "$log" 2>&1
rc=$?
grep -E "^(HOLD|FIGURE)" "$log"
if [ $rc -ne 0 ] || ! grep -q "^HOLD PASS" "$log"; then
  echo "HOLD FAIL (exit $rc)"
  grep -E "^\[ERROR|^Error" "$log" | head -5
  rm -f "$log"
  exit 1
fi
rm -f "$log"
