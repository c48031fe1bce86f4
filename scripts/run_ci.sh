#!/usr/bin/env bash
# CI steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

# Count one finished step
count() {
  local name="$1" status="$2" start="$3"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: step $name FAILED in $((SECONDS - start)) s"
  fi
}

# Run one step and count it
step() {
  local name="$1"
  shift
  echo "ci: step $name: $*"
  local start=$SECONDS
  "$@"
  count "$name" $? "$start"
}

# Run the function checks beside the flow, which leaves cores free while it places
echo "ci: step function in the background: make function-checks"
function_start=$SECONDS
make function-checks > build/ci/function.log 2>&1 &
function_job=$!

# Run the ECO level's testbench and early checks beside them
echo "ci: step eco1 in the background: make eco-ci"
eco_start=$SECONDS
make eco-ci THREADS=4 > build/ci/eco1.log 2>&1 &
eco_job=$!

step occ make occ-sim
step flow make ci-flow
step scan make check-scan check-scan-fault
step xprop make check-xprop check-xprop-fault
step idle-gates make check-idle-gates check-idle-gates-fault
step occ-netlist make check-occ-netlist check-occ-netlist-fault

# Collect the function checks
wait "$function_job"
function_status=$?
echo "ci: output of make function-checks"
cat build/ci/function.log
count function "$function_status" "$function_start"

# Collect the ECO level's checks
wait "$eco_job"
eco_status=$?
echo "ci: output of make eco-ci"
cat build/ci/eco1.log
count eco1 "$eco_status" "$eco_start"

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
