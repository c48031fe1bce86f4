#!/usr/bin/env bash
# CI steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
open_items=()
mkdir -p build/ci
rm -f build/ci/*.seconds

# Count one finished step
count() {
  local name="$1" status="$2" seconds="$3"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $seconds s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: step $name FAILED in $seconds s"
  fi
}

# Run one step and count it
step() {
  local name="$1"
  shift
  echo "ci: step $name: $*"
  local start=$SECONDS
  "$@" 2>&1 | tee "build/ci/$name.log"
  count "$name" "${PIPESTATUS[0]}" $((SECONDS - start))
  keep_open_items "$name"
}

# Keep the listed open items that a step reported
keep_open_items() {
  local name="$1" line
  while IFS= read -r line; do
    open_items+=("$name: ${line#OPEN }")
  done < <(grep -E "^OPEN " "build/ci/$name.log")
}

# Start one step in the background, with its output and time in build/ci
declare -A background_jobs
start_step() {
  local name="$1"
  shift
  echo "ci: step $name in the background: $*"
  (
    start=$SECONDS
    "$@" > "build/ci/$name.log" 2>&1
    status=$?
    echo $((SECONDS - start)) > "build/ci/$name.seconds"
    exit $status
  ) &
  background_jobs[$name]=$!
}

# Collect a background step, print its output and count it
collect() {
  local name="$1" status seconds
  wait "${background_jobs[$name]}"
  status=$?
  seconds=$(cat "build/ci/$name.seconds" 2>/dev/null || echo unknown)
  echo "ci: output of step $name"
  cat "build/ci/$name.log"
  count "$name" "$status" "$seconds"

  keep_open_items "$name"
}

ci_start=$SECONDS

# Run the function checks and the later levels' checks beside the flow, which leaves cores free
# while it places. The layouts of the later levels get four threads each.
start_step function make function-checks
start_step eco1 make eco-ci THREADS=4
start_step v2-function make v2-function

# Build the release's pins first, since release 2.0's layout copies them
step pins make build/imp_mapper/2_pins.odb
start_step v2-flow make v2-ci-flow THREADS=4

step occ make occ-sim
step flow make ci-flow
step scan make check-scan check-scan-fault
step xprop make check-xprop check-xprop-fault
step idle-gates make check-idle-gates check-idle-gates-fault
step v2-repair make v2-check-repair
step occ-netlist make check-occ-netlist check-occ-netlist-fault

# Collect the background steps
collect function
collect eco1
collect v2-function
collect v2-flow

echo "ci: all steps in $(((SECONDS - ci_start) / 60)) min $(((SECONDS - ci_start) % 60)) s"
echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: listed open items, neither passed nor failed: ${#open_items[@]}"
for item in "${open_items[@]}"; do
  echo "ci:   $item"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
