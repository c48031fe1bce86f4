#!/bin/sh
# Deliberate test bug: drops the setup arc of scan_en from a copy of a shift view
set -e
in=$1
out=$2
echo "Dropping the setup arc of scan_en from $in into $out"
awk '
  /^ *pin\("scan_en"\) *\{/ { in_pin = 1 }
  in_pin && /^ *timing\(\) *\{/ { held = $0 "\n"; depth = 1; next }
  depth > 0 {
    held = held $0 "\n"
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (held ~ /timing_type : setup_rising/) dropping = 1
    if (depth == 0) {
      if (!dropping) printf "%s", held
      else dropped++
      dropping = 0
    }
    next
  }
  in_pin && /^    \}/ { in_pin = 0 }
  { print }
  END { if (dropped != 1) { print "dropped " dropped + 0 " arcs, not 1" > "/dev/stderr"; exit 1 } }
' "$in" > "$out"
