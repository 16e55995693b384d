#!/bin/sh
# ------------------------------------------------------------------
# power_activity.sh
# Switching activity of one workload with poppy
# ------------------------------------------------------------------

set -u

# Arguments

if [ $# -ne 6 ]; then
  echo "power_activity: expected FILE_LIST WORKLOAD FIRST_CYCLE LAST_CYCLE ACTIVITY PERIOD_NS, got $*"
  exit 1
fi

file_list=$1
workload=$2
first_cycle=$3
last_cycle=$4
activity=$5
period_ns=$6
log_stem=${activity%.saif}

# The compute clock runs at the grade's period.
case "$period_ns" in
  ''|*[!0-9.]*|*.*.*) echo "power_activity: $workload: period '$period_ns' is not a number of ns"; exit 1 ;;
esac
case "$first_cycle$last_cycle" in
  ''|*[!0-9]*) echo "power_activity: $workload: window cycles '$first_cycle' '$last_cycle' are not numbers"; exit 1 ;;
esac
if [ "$last_cycle" -le "$first_cycle" ]; then
  echo "power_activity: $workload: empty window $first_cycle to $last_cycle"
  exit 1
fi
# The testbench reads its case from tests/cases below the current folder.
for path in "$file_list" "tests/cases/$workload/samples.hex"; do
  if [ ! -f "$path" ]; then
    echo "power_activity: $workload: missing $path"
    exit 1
  fi
done

simulate() {
  timeout 1200 poppy sim -f "$file_list" +define+FUNCTIONAL -nospecify --top power_window --seed 1 \
    --threads 2 --build-threads 2 \
    +test="$workload" +period_ns="$period_ns" "$@"
}

# Window start

# The simulator starts the activity at a fixed time, so a short first run
# finds the time of the window's first cycle. Every run from the same
# inputs reaches it at the same time.
rm -f "$activity"
simulate +power_from="$first_cycle" +power_to=$((first_cycle + 1)) > "$log_stem.start.log" 2>&1
start_ps=$(sed -n 's/^POWER WINDOW START \([0-9][0-9]*\) .*/\1/p' "$log_stem.start.log")
if [ -z "$start_ps" ]; then
  echo "power_activity: $workload: the first run never reached cycle $first_cycle"
  tail -5 "$log_stem.start.log"
  exit 1
fi

# Activity over the window

simulate +power_from="$first_cycle" +power_to="$last_cycle" \
  --activity "$activity" --activity-scope power_window.u_bench.dut --activity-from "$start_ps" \
  > "$log_stem.log" 2>&1
status=$?

if grep -q "BENCH FAIL" "$log_stem.log"; then
  echo "power_activity: $workload: the testbench failed"
  grep "BENCH FAIL" "$log_stem.log" | head -3
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "power_activity: $workload: the simulator ended with status $status"
  tail -5 "$log_stem.log"
  exit 1
fi
if ! grep -q "^POWER WINDOW START $start_ps cycle $first_cycle\$" "$log_stem.log"; then
  echo "power_activity: $workload: the window did not start at $start_ps ps"
  grep "^POWER WINDOW" "$log_stem.log"
  exit 1
fi
end_line=$(grep "^POWER WINDOW END [0-9]* cycle $last_cycle " "$log_stem.log")
if [ -z "$end_line" ] || [ ! -s "$activity" ]; then
  echo "power_activity: $workload: the window did not reach cycle $last_cycle"
  tail -5 "$log_stem.log"
  exit 1
fi

echo "power_activity: $workload: cycles $first_cycle to $last_cycle from $start_ps ps, $end_line"
