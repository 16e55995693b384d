#!/bin/sh
# ------------------------------------------------------------------
# synth_lanes.sh
# gatesyn call that wraps the synthesis script
# ------------------------------------------------------------------

# The last word is the synthesis script, and the words before it are
# options of gatesyn.
script=""
for word in "$@"; do script=$word; done
if [ -z "$script" ] || [ ! -f "$script" ] || [ -z "${SYNTH_LANES:-}" ]; then
  echo "synth_lanes: needs SYNTH_LANES and a synthesis script as the last word"
  exit 1
fi

count=$(($# - 1))
options=""
while [ $count -gt 0 ]; do
  options="$options $1"
  shift
  count=$((count - 1))
done

exec gatesyn $options "$(dirname "$0")/synth_lanes.tcl" "$script"
