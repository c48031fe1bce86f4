#!/bin/sh
# Deliberate test bug: moves every second logic cell of a DEF to its SLVT master
set -e
def=${1:?usage: slvt_cells.sh DEF}
echo "Renaming every second logic cell of $def to SLVT"
awk '
  /^COMPONENTS / { inside = 1 }
  /^END COMPONENTS/ { inside = 0 }
  inside && $1 == "-" && $3 ~ /_ASAP7_75t_[LR]$/ && $3 !~ /^(TAPCELL|FILLER|DECAP)/ {
    if (count++ % 2 == 0) {
      sub(/_ASAP7_75t_[LR] /, "_ASAP7_75t_SL ")
      renamed++
    }
  }
  { print }
  END { print "renamed " renamed + 0 " of " count + 0 " logic cells" > "/dev/stderr" }
' "$def" > "$def.slvt"
mv "$def.slvt" "$def"
grep -q '_ASAP7_75t_SL ' "$def"
