#!/usr/bin/env bash
# Sign-off of the release level and the ECO level
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${SIGNOFF_FULL_JOBS:-8}"
record=()
if [ -n "${SIGNOFF_RECORD:-}" ]; then
  record=(--record)
fi
logs=build/signoff/logs
mkdir -p "$logs"
rm -f "$logs"/*.status
passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name="$1"
  shift
  echo "signoff: step $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "signoff: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: step $name FAILED in $((SECONDS - start)) s"
  fi
}

# Count a command that ran in the background by its exit status
command_step() {
  local name="$1"
  local log="$logs/$2.log"
  local status
  status=$(cat "$logs/$2.status" 2>/dev/null || echo none)
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "signoff: step $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: step $name FAILED with status $status"
  fi
  grep -E "^(FAIL|ERROR)|^SIGNOFF" "$log" | tail -20
}

# Sample the memory in use once a minute
(
  while true; do
    echo "$(date -u +%H:%M:%S) $(free -m | awk '/^Mem:/ {mem = $3} /^Swap:/ {swap = $3} END {print mem, swap}')"
    sleep 60
  done
) > "$logs/memory.txt" &
sampler=$!
trap 'kill $sampler 2>/dev/null' EXIT

# Build the release level to GDS and its hand-off views
if ! make route views; then
  echo "signoff: the release layout did not build"
  echo "0 passed, 1 failed"
  exit 1
fi

# Build the ECO level on the release database
eco_built=1
if ! make eco-synth eco-route; then
  eco_built=
  failed=$((failed + 1))
  failures+=("eco1-layout")
  echo "signoff: the ECO layout did not build"
fi

# Run the sign-off command on each level beside the own checks, by default one after the
# other: side by side with the own checks and other jobs, the two commands once took the
# 48 GB of this machine and the kernel stopped the second. SIGNOFF_SIDE_BY_SIDE=1 starts
# both at once, for a machine with swap or more memory; the memory log shows what it took.
# Each run writes its figures to runs/signoff.csv when SIGNOFF_RECORD is set.
run_command() {
  local level="$1"
  echo "signoff: $level command started at $(date -u +%H:%M:%S)"
  signoff run "signoff/$level.toml" -j "$jobs" "${record[@]}" > "$logs/$level.log" 2>&1
  echo $? > "$logs/$level.status"
  echo "signoff: $level command ended at $(date -u +%H:%M:%S)"
}
if [ -n "${SIGNOFF_SIDE_BY_SIDE:-}" ] && [ -n "$eco_built" ]; then
  (
    run_command imp_mapper &
    # The two --record runs append to one table; the second starts a minute later
    sleep 60
    run_command imp_mapper_eco1 &
    wait
  ) &
else
  (
    run_command imp_mapper
    if [ -n "$eco_built" ]; then
      run_command imp_mapper_eco1
    fi
  ) &
fi
commands=$!

# Run the project's own checks on the release layout
step floorplan make check-floorplan
step utilization make check-utilization
step vt make check-vt POWER_LAYOUT=final
step clock-tree make check-clock-tree check-clock-tree-fault
step scan make check-scan check-scan-fault SCAN_NETLIST=build/imp_mapper/final/imp_mapper.v
step views make check-view-arcs-fault check-view-sdc-fault check-chain-description-fault
step xprop make check-xprop check-xprop-fault
step idle-gates make check-idle-gates check-idle-gates-fault
step occ make occ-sim check-occ-netlist check-occ-netlist-fault OCC_NETLIST=build/imp_mapper/final/imp_mapper.v
step idle-power make check-idle-power POWER_LAYOUT=final

# Run them on the ECO layout
if [ -n "$eco_built" ]; then
  for check in floorplan utilization vt clock-tree scan views xprop idle-gates occ idle-power; do
    step "eco1-$check" make "eco-check-$check"
  done
fi

# Collect the two commands
echo "signoff: waiting for the sign-off commands"
wait "$commands"
command_step command imp_mapper
if [ -n "$eco_built" ]; then
  command_step eco1-command imp_mapper_eco1
fi
awk '$2 + $3 > peak {peak = $2 + $3; swap = $3; time = $1} END {printf "signoff: peak memory in use %.1f GB, %.1f GB of it swapped, at %s\n", peak / 1024, swap / 1024, time}' "$logs/memory.txt"

echo "signoff: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
