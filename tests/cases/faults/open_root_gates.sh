#!/bin/sh
# Deliberate test bug: holds every clock gate of a netlist open, except those matching KEEP
# The clock controllers' own gates stay, because capture mode in the idle run needs them closed.
set -e
netlist=${1:?usage: open_root_gates.sh NETLIST [KEEP]}
keep=${2:-u_occ_*}
echo "Holding the clock gates of $netlist open, except $keep"
awk -v keep="^$(echo "$keep" | sed 's/\*/.*/g')" '
  $1 ~ /^ICG/ && NF >= 2 {
    name = $2
    sub(/^\\/, "", name)
    gate = name !~ keep
    if (gate) {
      print "opened " name > "/dev/stderr"
      opened++
    }
  }
  gate && /\.ENA\(/ { sub(/\.ENA\([^)]*\)/, ".ENA(1'"'"'b1)") }
  /\);/ { gate = 0 }
  { print }
  END { if (!opened) { print "no clock gate to open" > "/dev/stderr"; exit 1 } }
' "$netlist" > "$netlist.open"
mv "$netlist.open" "$netlist"
