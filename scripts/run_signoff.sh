#!/usr/bin/env bash
# Sign-off of release 2.0, and of release 1.1's two levels on request
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${SIGNOFF_FULL_JOBS:-8}"
record=()
if [ -n "${SIGNOFF_RECORD:-}" ]; then
  record=(--record)
fi
release_1="${SIGNOFF_RELEASE_1:-}"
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
    return 1
  fi
}

# Count a step that cannot run as failed
not_run() {
  failed=$((failed + 1))
  failures+=("$1")
  echo "signoff: step $1 FAILED, not run: $2"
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

# Build release 1.0's pins, which release 2.0 copies, then release 2.0 beside releases 1.0 and 1.1
# Release 2.0's make reads release 1.0's files only up to the pins, so the two builds share none
# of the files that they write.
v2_built=
v2_layout=
if step pins make build/imp_mapper/2_pins.odb; then
  echo "signoff: release 2.0 layout started in the background, log $logs/v2-layout.log"
  (
    make v2-route > "$logs/v2-layout.log" 2>&1
    echo $? > "$logs/v2-layout.status"
  ) &
  v2_layout=$!
fi

# Build release 1.0 to GDS and its hand-off views
release_built=
if step layout make route views; then
  release_built=1
fi

# Build release 1.1 on the release 1.0 database
eco_built=
if [ -z "$release_built" ]; then
  not_run eco1-layout "release 1.0 did not build"
elif step eco1-layout make eco-synth eco-route; then
  eco_built=1
fi

# Check that both levels rebuild release 1.1's files byte for byte
step rebuilt make check-release-rebuilt check-release-rebuilt-fault

# Collect the release 2.0 layout
if [ -z "$v2_layout" ]; then
  not_run v2-layout "release 1.0's pins did not build"
else
  wait "$v2_layout"
  v2_status=$(cat "$logs/v2-layout.status" 2>/dev/null || echo none)
  grep -E "^(Layout stage|Release 2.0|Synthesis|ECO|Violations|Overflow|Pins:)" "$logs/v2-layout.log"
  if [ "$v2_status" = 0 ]; then
    passed=$((passed + 1))
    v2_built=1
    echo "signoff: step v2-layout passed"
  else
    tail -30 "$logs/v2-layout.log"
    failed=$((failed + 1))
    failures+=(v2-layout)
    echo "signoff: step v2-layout FAILED with status $v2_status"
  fi
fi

# Start the sign-off command on release 2.0 alone. With SIGNOFF_RELEASE_1 set, the commands of
# release 1.1's two levels follow it one after the other, because two commands side by side
# with the own checks took 65 GB of memory and swap, more than the machine's 48 GB.
# Each run writes its figures to runs/signoff.csv when SIGNOFF_RECORD is set.
run_command() {
  local level="$1"
  echo "signoff: $level command started at $(date -u +%H:%M:%S)"
  signoff run "signoff/$level.toml" -j "$jobs" "${record[@]}" > "$logs/$level.log" 2>&1
  echo $? > "$logs/$level.status"
  echo "signoff: $level command ended at $(date -u +%H:%M:%S)"
}
(
  if [ -n "$v2_built" ]; then
    run_command imp_mapper_v2
  fi
  if [ -n "$release_1" ] && [ -n "$release_built" ]; then
    run_command imp_mapper
  fi
  if [ -n "$release_1" ] && [ -n "$eco_built" ]; then
    run_command imp_mapper_eco1
  fi
) &
commands=$!

# Run the project's own checks on the release 2.0 layout
own_checks=(floorplan utilization vt clock-tree scan views xprop idle-gates occ idle-power)
v2_checks=("${own_checks[@]}" repair)
for check in "${v2_checks[@]}"; do
  if [ -n "$v2_built" ]; then
    step "v2-$check" make "v2-check-$check"
  else
    not_run "v2-$check" "release 2.0 did not build"
  fi
done

# Run them on the release 1.0 layout
if [ -n "$release_1" ] && [ -n "$release_built" ]; then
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
elif [ -n "$release_1" ]; then
  for check in "${own_checks[@]}"; do
    not_run "$check" "release 1.0 did not build"
  done
fi

# Run them on the ECO layout
if [ -n "$release_1" ]; then
  for check in "${own_checks[@]}"; do
    if [ -n "$eco_built" ]; then
      step "eco1-$check" make "eco-check-$check"
    else
      not_run "eco1-$check" "release 1.1 did not build"
    fi
  done
fi

# Collect the commands
echo "signoff: waiting for the sign-off commands"
wait "$commands"
if [ -n "$v2_built" ]; then
  command_step v2-command imp_mapper_v2
else
  not_run v2-command "release 2.0 did not build"
fi

# Print the bench's time from release 2.0's report. The check's time holds the bench's build
# too, so the runs' own sum is printed beside it for the command's limit.
bench_time() {
  python3 - build/signoff/imp_mapper_v2/report.json <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
check = report["checks"]["bench"]["seconds"]
runs = report["figures"]["rtl_simulation_s"]
print(f"signoff: imp_mapper_v2 bench check {check:.1f} s, its runs {runs:.1f} s "
      "(the command allows 40 s for all runs together)")
EOF
}
if [ -n "$v2_built" ]; then
  step v2-bench-time bench_time
else
  not_run v2-bench-time "release 2.0 did not build"
fi

if [ -n "$release_1" ]; then
  if [ -n "$release_built" ]; then
    command_step command imp_mapper
  else
    not_run command "release 1.0 did not build"
  fi
  if [ -n "$eco_built" ]; then
    command_step eco1-command imp_mapper_eco1
  else
    not_run eco1-command "release 1.1 did not build"
  fi
fi
awk '$2 + $3 > peak {peak = $2 + $3; swap = $3; time = $1} END {printf "signoff: peak memory in use %.1f GB, %.1f GB of it swapped, at %s\n", peak / 1024, swap / 1024, time}' "$logs/memory.txt"

echo "signoff: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
