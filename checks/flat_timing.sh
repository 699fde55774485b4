#!/bin/bash
# Usage: flat_timing.sh OUT_DIR JOBS
# TOP_NETLIST and CHANNEL_NETLIST name the netlists. TOP_SPEF_SS, TOP_SPEF_FF,
# CHANNEL_SPEF_SS and CHANNEL_SPEF_FF name the parasitics, all or none.
set -u

out=$1
jobs=$2
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"

if ! command -v sta > /dev/null; then
  echo "ERROR sta not found"
  echo "CHECK FAIL flat_timing"
  exit 1
fi

# One session for each mode and corner, as sign-off times them
sessions=()
for mode in func mbist shift; do
  for corner in SS FF; do
    sessions+=("$mode $corner")
  done
done

for session in "${sessions[@]}"; do
  read -r mode corner <<< "$session"
  top_spef=TOP_SPEF_$corner
  channel_spef=CHANNEL_SPEF_$corner
  while (( $(jobs -r | wc -l) >= jobs )); do
    wait -n
  done
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC_DIR=$root/constraints/splitter_core \
    TOP_SPEF=${!top_spef:-} CHANNEL_SPEF=${!channel_spef:-} \
    sta -no_splash -threads 1 -exit "$root/checks/flat_timing.tcl" > "$out/$mode.$corner.log" 2>&1 &
done
wait

failed=0
for session in "${sessions[@]}"; do
  read -r mode corner <<< "$session"
  log=$out/$mode.$corner.log
  grep -E '^(NOTE|PASS|FAIL|ERROR|linked|constraints|parasitics|no parasitics) ' "$log"
  unread=$(grep -cE 'Warning 16(48|50): .*not found' "$log")
  if (( unread > 0 )); then
    echo "FAIL $mode $corner: $unread SPEF names match no net or instance, so their parasitics were not read (log $log)"
    failed=1
  fi
  if ! tail -n 1 "$log" | grep -q "^CHECK PASS flat_timing $mode $corner$"; then
    echo "FAIL session $mode $corner did not pass (log $log)"
    failed=1
  fi
done

if (( failed )); then
  echo "CHECK FAIL flat_timing"
  exit 1
fi
echo "CHECK PASS flat_timing"
