#!/bin/bash
# clk latency and spread of a routed tmu database at SS and at FF, against
# the targets of the specification's Clock tree plan.
# Usage: scripts/clock_latency.sh [DESIGN.odb]   (default: the final database,
# with the flow's final SPEF beside it)
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/flow/results/asap7/tmu/base
design=${1:-$results/6_final.odb}
spef=${LATENCY_SPEF-${design%.odb}.spef}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# Targets of the specification's Clock tree plan, and bars at release 1.0.1's
# figures (run r15), rounded up to the next 0.1 ps: a target missed is
# reported, a bar missed fails.
export LATENCY_MAX_SLOW_PS=${LATENCY_MAX_SLOW_PS:-330}
export LATENCY_SPREAD_SLOW_PS=${LATENCY_SPREAD_SLOW_PS:-100}
export LATENCY_MACRO_SLOW_PS=${LATENCY_MACRO_SLOW_PS:-44}
export LATENCY_MAX_FAST_PS=${LATENCY_MAX_FAST_PS:-210}
export LATENCY_SPREAD_FAST_PS=${LATENCY_SPREAD_FAST_PS:-70}
export LATENCY_MACRO_FAST_PS=${LATENCY_MACRO_FAST_PS:-30}
export LATENCY_BAR_MAX_SLOW_PS=${LATENCY_BAR_MAX_SLOW_PS:-462.3}
export LATENCY_BAR_SPREAD_SLOW_PS=${LATENCY_BAR_SPREAD_SLOW_PS:-132.2}
export LATENCY_BAR_MACRO_SLOW_PS=${LATENCY_BAR_MACRO_SLOW_PS:-73.7}
export LATENCY_BAR_MAX_FAST_PS=${LATENCY_BAR_MAX_FAST_PS:-297.8}
export LATENCY_BAR_SPREAD_FAST_PS=${LATENCY_BAR_SPREAD_FAST_PS:-94.6}
export LATENCY_BAR_MACRO_FAST_PS=${LATENCY_BAR_MACRO_FAST_PS:-45.5}

fail() {
  echo "LATENCY FAIL $*"
  exit 1
}
command -v openroad > /dev/null || fail "no openroad"
case "$design" in
  *.odb) test -f "$design" || fail "no database $design" ;;
  *) fail "$design is not a database (.odb)" ;;
esac
if [ -z "$spef" ] || [ ! -f "$spef" ]; then
  fail "no SPEF ${spef:-given}"
fi

status=0
for corner in slow fast; do
  log=$(mktemp)
  LATENCY_CORNER=$corner LATENCY_DB=$design LATENCY_SPEF=$spef LATENCY_SDC=$root/constraints/tmu.sdc \
    openroad -no_init -exit -threads 1 "$root/scripts/clock_latency.tcl" > "$log" 2>&1
  rc=$?
  grep -E "^(LATENCY|FIGURE)" "$log"
  if [ $rc -ne 0 ] || ! grep -q "^LATENCY PASS" "$log"; then
    echo "LATENCY FAIL $corner (exit $rc)"
    grep -E "^\[ERROR|^Error" "$log" | head -5
    status=1
  fi
  rm -f "$log"
done
exit $status
