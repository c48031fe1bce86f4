#!/bin/sh
# Deliberate test bug: the first flops of the first clk_flx and clk_odu chains trade their clock nets
set -e
netlist=$1
stitch=$2
out=$3
flx=$(awk '$3 == "clk_flx" { gsub(/\\/, "", $5); print $5; exit }' "$stitch")
odu=$(awk '$3 == "clk_odu" { gsub(/\\/, "", $5); print $5; exit }' "$stitch")
test -n "$flx" && test -n "$odu"
echo "Trading the clocks of $flx and $odu in $out"
awk -v flx="\\\\$flx" -v odu="\\\\$odu" '
  function clock_of(line) { match(line, /\.CLK\([^)]*\)/); return substr(line, RSTART, RLENGTH) }
  FNR == NR { if ($2 == flx) flx_clock = clock_of($0); if ($2 == odu) odu_clock = clock_of($0); next }
  $2 == flx { sub(/\.CLK\([^)]*\)/, odu_clock); traded++ }
  $2 == odu { sub(/\.CLK\([^)]*\)/, flx_clock); traded++ }
  { print }
  END { if (traded != 2 || flx_clock == "" || odu_clock == "") { print "traded " traded + 0 " clocks, not 2" > "/dev/stderr"; exit 1 } }
' "$netlist" "$netlist" > "$out"
