#!/bin/sh
# Deliberate test bug: takes the write clock pin of the first slot buffer macro off its net
set -e
in=${1:-build/imp_mapper/final/imp_mapper.def}
out=${2:-build/imp_mapper/fault/unclocked.def}
macro=$(awk '/^COMPONENTS/ { on = 1 } on && $3 == "fakeregfile_128x64" { print $2; exit }' "$in")
test -n "$macro"
echo "Cutting $macro wclk off its clock net in $out"
pattern=$(printf '%s' "( $macro wclk )" | sed 's/[][\\.*$^]/\\&/g')
sed "s/$pattern//" "$in" > "$out"
if grep -qF "( $macro wclk )" "$out"; then
  echo "The pin is still connected"
  exit 1
fi
