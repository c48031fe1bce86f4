#!/usr/bin/env bash
# Repair tests on one copy of the RTL
# Arguments: the check's name, the expected verdict (PASS or FAIL), a log folder, then one
# run a word: NAME, NAME@SIMULATOR_OPTIONS or NAME@@PLUSARGS, with commas for spaces.
# SIMULATION holds the simulator command up to the options, SIMULATION_FILES the files, and
# REPAIR_OPEN the runs that are listed open: they are run and reported, but not judged.
set -uo pipefail
name=$1
expected=$2
logs=$3
shift 3

if [ -z "${SIMULATION:-}" ] || [ -z "${SIMULATION_FILES:-}" ]; then
  echo "$name: FAIL, no simulator command"
  exit 1
fi
mkdir -p "$logs"
failed=0
judged=0
number=0

# Run each test and compare its last TEST line with the expected verdict
for run in "$@"; do
  test_name=${run%%@*}
  options=""
  plusargs=""
  if [[ "$run" == *@@* ]]; then
    plusargs=${run#*@@}
  elif [[ "$run" == *@* ]]; then
    options=${run#*@}
  fi
  options=${options//,/ }
  plusargs=${plusargs//,/ }
  number=$((number + 1))
  log="$logs/$(printf %02d $number)_$test_name.log"
  start=$SECONDS
  bash -c "$SIMULATION $options $SIMULATION_FILES +test=$test_name $plusargs" > "$log" 2>&1
  last=$(grep -E "^TEST $test_name (PASS|FAIL)" "$log" | tail -1)
  if [ -z "$last" ]; then
    verdict=NONE
  else
    verdict=$(echo "$last" | awk '{print $3}')
    verdict=${verdict%:}
  fi
  seconds=$((SECONDS - start))

  # Report a listed open run without judging it
  if [[ " ${REPAIR_OPEN:-} " == *" $test_name "* ]]; then
    echo "$name: $test_name $verdict in $seconds s, listed open: ${last:-no TEST line}"
    if [ "$expected" = PASS ]; then
      echo "OPEN $name: $test_name gives ${last:-no TEST line}"
    fi
    continue
  fi

  judged=$((judged + 1))
  if [ "$verdict" = "$expected" ]; then
    echo "$name: $test_name $verdict in $seconds s, as expected: $last"
  else
    failed=$((failed + 1))
    echo "$name: $test_name $verdict in $seconds s, expected $expected: ${last:-no TEST line, see $log}"
    [ -n "$last" ] || tail -5 "$log"
  fi
done

if [ "$judged" -eq 0 ] || [ "$failed" -ne 0 ]; then
  echo "$name: FAIL, $failed of $judged runs differ from $expected"
  exit 1
fi
echo "$name: PASS, $judged runs $expected as expected"
