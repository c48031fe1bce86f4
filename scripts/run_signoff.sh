#!/usr/bin/env bash
# Sign-off of the level
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${SIGNOFF_FULL_JOBS:-6}"
record=()
if [ -n "${SIGNOFF_RECORD:-}" ]; then
  record=(--record)
fi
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

# Build the level to GDS and its hand-off views
if ! make route views; then
  echo "signoff: the layout did not build"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run the sign-off command on the final layout
# Write its figures to runs/signoff.csv when SIGNOFF_RECORD is set
step command signoff run signoff/imp_mapper.toml -j "$jobs" "${record[@]}"

# Run the project's own checks on the final layout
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

echo "signoff: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
