#!/bin/bash
# Usage: partition_budgets.sh OUT_DIR JOBS
# TOP_NETLIST and CHANNEL_NETLIST name the netlists. TOP_SPEF_SS, TOP_SPEF_FF,
# CHANNEL_SPEF_SS and CHANNEL_SPEF_FF name the parasitics, all or none.
# BUDGET_TOP_SDC_DIR and BUDGET_CHANNEL_SDC_DIR name the constraints of each
# level, by default those under constraints/.
set -u

out=$1
jobs=$2
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"

if ! command -v sta > /dev/null; then
  echo "ERROR sta not found"
  echo "CHECK FAIL partition_budgets"
  exit 1
fi

# Setup at the slow corner and hold at the fast one, in the functional
# modes and in shift, where the scan pins carry data at the tester's clock
sessions=()
for mode in ${BUDGET_MODES:-func mbist shift}; do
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
  (
    start=$(date +%s)
    BUDGET_MODE=$mode BUDGET_CORNER=$corner \
      BUDGET_TOP_SDC_DIR=${BUDGET_TOP_SDC_DIR:-$root/constraints/splitter_core} \
      BUDGET_CHANNEL_SDC_DIR=${BUDGET_CHANNEL_SDC_DIR:-$root/constraints/output_channel} \
      TOP_SPEF=${!top_spef:-} CHANNEL_SPEF=${!channel_spef:-} \
      sta -no_splash -threads 1 -exit "$root/checks/partition_budgets.tcl" > "$out/$mode.$corner.log" 2>&1
    echo $(( $(date +%s) - start )) > "$out/$mode.$corner.seconds"
  ) &
done
wait

failed=0
for session in "${sessions[@]}"; do
  read -r mode corner <<< "$session"
  log=$out/$mode.$corner.log
  grep -E '^(ERROR|linked|parasitics|no parasitics|constraints|top reference|partition budgets|REFERENCE|NOT TIMED|MISS|BUDGET) ' "$log"
  unread=$(grep -cE 'Warning 16(48|50): .*not found' "$log")
  if (( unread > 0 )); then
    echo "FAIL $mode $corner: $unread SPEF names match no net or instance, so their parasitics were not read (log $log)"
    failed=1
  fi
  echo "session $mode $corner: $(cat "$out/$mode.$corner.seconds" 2> /dev/null || echo '?') s"
  if ! tail -n 1 "$log" | grep -q "^CHECK PASS partition_budgets $mode $corner$"; then
    echo "FAIL session $mode $corner did not pass (log $log)"
    failed=1
  fi
done

if (( failed )); then
  echo "CHECK FAIL partition_budgets"
  exit 1
fi
echo "CHECK PASS partition_budgets"
