#!/bin/bash
# Formal check of the L2 root-gate enable terms. Usage: prove_l2_gate.sh [task...]
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/own/formal}
sby_file=$root/tests/formal/tmu_l2_gate.sby
mkdir -p "$build"
cd "$root/tests/formal"

for tool in sby yosys yosys-smtbmc yices-smt2 yosys-abc; do
  command -v "$tool" > /dev/null || { echo "L2GATE FAIL $tool not found"; exit 1; }
done

# The proof must read every design file.
files=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))") \
  || { echo "L2GATE FAIL cannot read design.json"; exit 1; }
for file in $files; do
  grep -qx "\.\./\.\./$file" "$sby_file" || { echo "L2GATE FAIL $file missing from the proof's file list"; exit 1; }
done

# Expected outcome per task: the claim holds, and the claim without the quads_in_flight term fails.
declare -A expected=([prove]=PASS [pdr]=PASS [bmc]=PASS [without_quads]=FAIL)
tasks=("$@")
[ ${#tasks[@]} -eq 0 ] && tasks=(prove bmc without_quads)

pids=()
for task in "${tasks[@]}"; do
  [ -n "${expected[$task]:-}" ] || { echo "L2GATE FAIL unknown task $task"; exit 1; }
  timeout 3600 sby -f -d "$build/$task" "$sby_file" "$task" > "$build/$task.log" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

failed=0
for task in "${tasks[@]}"; do
  status=$(head -n 1 "$build/$task/status" 2>/dev/null | awk '{print $1}')
  status=${status:-NONE}
  if [ "$status" != "${expected[$task]}" ]; then
    echo "L2GATE FAIL task $task: $status, expected ${expected[$task]} (log: $build/$task.log)"
    failed=1
    continue
  fi
  # The failing task must fail on the claim, the model's only assertion, and not on a crash.
  if [ "$status" = FAIL ] && ! grep -q "was asserted in frame" "$build/$task.log"; then
    echo "L2GATE FAIL task $task failed on something other than the claim"
    failed=1
    continue
  fi
  echo "L2GATE task $task: $status as expected"
  grep -E "was asserted in frame|summary: (engine_0|counterexample|failed assertion|successful)" "$build/$task.log" | sed 's/^.*summary: /  /'
done

if [ "$failed" -ne 0 ]; then
  echo "L2GATE FAIL"
  exit 1
fi
echo "L2GATE PASS"
