#!/usr/bin/env bash
# CI suite: the steps run side by side, each with its own log under build/ci.
# The last line is the plain count that CI reads.

set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LOGS=$BUILD/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

# STEPS
# Thread counts are pinned so that the runs side by side fit 15 cores.
declare -A STEP
STEP[function_channel]="make --no-print-directory function-channel JOBS=4"
STEP[function_top]="make --no-print-directory function-top JOBS=4"
STEP[flow_channel_to_global_place]="make --no-print-directory ci-flow NUM_CORES=4 && make --no-print-directory ci-flow-cases check-floorplan-cases NUM_CORES=4 && make --no-print-directory early-channel JOBS=2"
STEP[early_top]="make --no-print-directory early-top JOBS=1"
STEP[lint]="make --no-print-directory lint && make --no-print-directory bench-reread-case JOBS=2"
STEP[formal]="make --no-print-directory formal-de-again formal-de-again-cases"

declare -A PID
for name in "${!STEP[@]}"; do
    ( eval "${STEP[$name]}" ) >"$LOGS/$name.log" 2>&1 &
    PID[$name]=$!
done

passed=0
failed=0
for name in $(printf '%s\n' "${!STEP[@]}" | sort); do
    if wait "${PID[$name]}"; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (log: $LOGS/$name.log)"
        tail -n 40 "$LOGS/$name.log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
