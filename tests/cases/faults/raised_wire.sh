#!/bin/sh
# Deliberate test bug: moves the first M7 segment of a routed signal net up to M8
set -e
def=$1
echo "Moving one signal segment from M7 to M8 in $def"
awk 'BEGIN { nets = 0; done = 0 }
  /^NETS / { nets = 1 }
  /^END NETS/ { nets = 0 }
  nets && !done && / NEW M7 / { sub(/ NEW M7 /, " NEW M8 "); done = 1 }
  { print }
  END { if (!done) exit 1 }' "$def" > "$def.raised"
mv "$def.raised" "$def"
