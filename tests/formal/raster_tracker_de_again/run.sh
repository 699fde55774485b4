#!/usr/bin/env bash
# Usage: tests/formal/raster_tracker_de_again/run.sh proof|cases

set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${FORMAL_BUILD:-$root/build/formal/raster_tracker_de_again}
time_limit=${FORMAL_TIME_LIMIT:-300}
mode=${1:-}
rtl=$root/rtl/top/raster_tracker.sv

fail() {
    echo "FORMAL DE_AGAIN FAIL: $*"
    exit 1
}

for tool in sby yosys yosys-smtbmc yices-smt2 timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -s "$rtl" ] || fail "$rtl not found"
[ -s "$here/miter.sv" ] || fail "$here/miter.sv not found"
mkdir -p "$build"
build=$(cd "$build" && pwd)

# MUTANT COPY
# Arguments: work folder, then sed arguments that tie one term low. The copy
# must differ from the RTL in the module name and exactly one more line.
make_mutant() {
    local work=$1
    shift
    mkdir -p "$work"
    sed -e 's/^module raster_tracker (/module raster_tracker_mutant (/' "$@" "$rtl" >"$work/raster_tracker_mutant.sv"
    local changed
    changed=$(diff "$rtl" "$work/raster_tracker_mutant.sv" | grep '^>' || true)
    [ "$(grep -c . <<<"$changed")" -eq 2 ] || fail "$work: the mutant copy must differ from the RTL in exactly 2 lines"
    sed 's/^> */mutant: /' <<<"$changed"
}

# SBY TASKS
# prove is k-induction on the whole miter, cover shows that the assumptions
# admit the mutated term, and outputs is a short BMC on the output
# assertions alone.
write_sby() {
    local work=$1
    cat >"$work/miter.sby" <<SBY
[tasks]
prove
cover
outputs

[options]
prove: mode prove
prove: depth 8
cover: mode cover
cover: depth 12
outputs: mode bmc
outputs: depth 12
timeout $time_limit

[engines]
smtbmc yices

[script]
~outputs: read_slang raster_tracker.sv raster_tracker_mutant.sv miter.sv --top raster_tracker_miter
outputs: read_slang -D OUTPUTS_ONLY raster_tracker.sv raster_tracker_mutant.sv miter.sv --top raster_tracker_miter
prep -top raster_tracker_miter

[files]
raster_tracker.sv $rtl
raster_tracker_mutant.sv $work/raster_tracker_mutant.sv
miter.sv $here/miter.sv
SBY
}

# Arguments: work folder, task. Sets verdict to PASS, FAIL or what sby gave
# instead, and prints the task's summary lines.
run_task() {
    local work=$1 task=$2
    local status=0
    rm -rf "$work/miter_$task"
    local start=$SECONDS
    timeout $((time_limit + 60)) sby -f "$work/miter.sby" "$task" >"$work/$task.log" 2>&1 || status=$?
    verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$work/$task.log" | tail -n 1)
    if [ "$status" -eq 124 ]; then
        verdict=TIMEOUT
    elif [ -z "$verdict" ]; then
        verdict=ERROR
    fi
    # sby exits with 0 on PASS and 2 on FAIL, and the two must agree.
    case $verdict:$status in
        PASS:0 | FAIL:2) ;;
        PASS:* | FAIL:*) verdict=ERROR ;;
    esac
    grep -E 'summary: +(engine|successful|counterexample|failed|reached|unreached)' "$work/$task.log" \
        | sed 's/^SBY [0-9:]* \[[^]]*\] summary: */  /' || true
    echo "$task: $verdict in $((SECONDS - start)) s"
}

case $mode in
    proof)
        work=$build/de_again
        make_mutant "$work" -e "s/^\( *assign de_again = \).*;\$/\11'b0;/"
        write_sby "$work"
        failed=""
        run_task "$work" prove
        [ "$verdict" = PASS ] || failed="$failed prove"
        run_task "$work" cover
        [ "$verdict" = PASS ] || failed="$failed cover"
        [ -z "$failed" ] || fail "task${failed} did not pass (logs in $work)"
        echo "FORMAL DE_AGAIN PASS: every output of the tracker with de_again tied low equals the RTL's"
        ;;
    cases)
        # Each case is a sed script that ties a term other than de_again low.
        # The proof and the output BMC must both end in FAIL with a trace,
        # never in an error, a time-out or an undecided result.
        cases=$(ls "$root"/tests/cases/formal_de_again_*.sed 2>/dev/null || true)
        [ -n "$cases" ] || fail "no case in tests/cases/formal_de_again_*.sed"
        for case_file in $cases; do
            stem=$(basename "${case_file%.sed}")
            work=$build/$stem
            make_mutant "$work" -f "$case_file"
            write_sby "$work"
            run_task "$work" prove
            [ "$verdict" = FAIL ] || fail "$stem: the proof gave $verdict, expected FAIL"
            run_task "$work" outputs
            [ "$verdict" = FAIL ] || fail "$stem: the output BMC gave $verdict, expected FAIL"
            echo "case caught: $stem"
        done
        ;;
    *)
        fail "usage: $0 proof|cases"
        ;;
esac
