#!/bin/sh
# Deliberate test bug: turns macro 0 of the west column to face away from the channel
set -e
def=${1:-build/imp_mapper/10_repair.def}
echo "Turning macro 0 from FN to N in $def"
sed -i '/g_macro\\\[0\\\]\.u_regfile\.u_macro fakeregfile_128x64/ s/ FN ;$/ N ;/' "$def"
grep -q 'g_macro\\\[0\\\]\.u_regfile\.u_macro fakeregfile_128x64 .* N ;$' "$def"
