#!/usr/bin/env bash
# Sign-off of the release level and the ECO level
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${SIGNOFF_FULL_JOBS:-6}"
record=()
if [ -n "${SIGNOFF_RECORD:-}" ]; then
  record=(--record)
fi
logs=build/signoff/logs
mkdir -p "$logs"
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

# Wait for a command started in the background and count it
wait_step() {
  local name="$1"
  local pid="$2"
  local log="$3"
  echo "signoff: step $name: waiting for the sign-off command, log $log"
  if wait "$pid"; then
    passed=$((passed + 1))
    echo "signoff: step $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: step $name FAILED"
  fi
  grep -E "^(FAIL|ERROR)|^SIGNOFF" "$log" | tail -20
}

# Sample the memory in use once a minute, since the two commands run side by side
(
  while true; do
    echo "$(date -u +%H:%M:%S) $(free -m | awk '/^Mem:/ {print $3}')"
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

# Run the sign-off command on the release layout while the ECO level builds
# Each run writes its figures to runs/signoff.csv when SIGNOFF_RECORD is set.
echo "signoff: release level command started at $(date -u +%H:%M:%S)"
signoff run signoff/imp_mapper.toml -j "$jobs" "${record[@]}" > "$logs/imp_mapper.log" 2>&1 &
release_command=$!

# Build the ECO level on the release database, then run its command beside the first
eco_command=
if make eco-synth eco-route; then
  echo "signoff: ECO level command started at $(date -u +%H:%M:%S)"
  signoff run signoff/imp_mapper_eco1.toml -j "$jobs" "${record[@]}" > "$logs/imp_mapper_eco1.log" 2>&1 &
  eco_command=$!
else
  failed=$((failed + 1))
  failures+=("eco1-layout")
  echo "signoff: the ECO layout did not build"
fi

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
if [ -n "$eco_command" ]; then
  for check in floorplan utilization vt clock-tree scan views xprop idle-gates occ idle-power; do
    step "eco1-$check" make "eco-check-$check"
  done
fi

# Collect the two commands
wait_step command "$release_command" "$logs/imp_mapper.log"
if [ -n "$eco_command" ]; then
  wait_step eco1-command "$eco_command" "$logs/imp_mapper_eco1.log"
fi
awk '$2 > peak {peak = $2; time = $1} END {printf "signoff: peak memory in use %.1f GB at %s\n", peak / 1024, time}' "$logs/memory.txt"

echo "signoff: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
