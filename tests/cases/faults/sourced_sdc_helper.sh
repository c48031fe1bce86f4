#!/bin/sh
# Deliberate test bug: a hand-off SDC that sources the sign-off helper instead of holding its results
set -e
in=$1
out=$2
echo "Sourcing the helper after current_design in $out"
sed '/^current_design /a source /opt/signoff/sdc.tcl' "$in" > "$out"
grep -q '^source /opt/signoff/sdc.tcl$' "$out"
