#!/bin/sh
# Deliberate test bug: feeds chain 0 from scan_in[1] and chain 1 from scan_in[0]
set -e
netlist=${1:-build/imp_mapper/10_repair.v}
before=$(grep -c '(scan_in\[[01]\])' "$netlist")
echo "Swapping scan_in[0] and scan_in[1] in $netlist ($before connections)"
sed -i -e 's/(scan_in\[0\])/(scan_in_swap)/g' -e 's/(scan_in\[1\])/(scan_in[0])/g' \
  -e 's/(scan_in_swap)/(scan_in[1])/g' "$netlist"
test "$before" -ge 2
