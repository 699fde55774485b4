#!/usr/bin/env bash
# Usage: tests/bist_netlist/run.sh runs|cases

set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BIST_BUILD:-$root/build/bist_netlist}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
time_limit=${BIST_TIME_LIMIT:-1800}
mode=${1:-}

top_netlist=${TOP_NETLIST:-$root/build/signoff/splitter_core/layout/final.v}
channel_netlist=${CHANNEL_NETLIST:-$root/build/signoff/output_channel/layout/final.v}

# One bit of bank 2 of u_channel5 (macro 22), in a mirrored partition of the
# south row, reads inverted at an address whose low bits differ.
fault_macro=22
fault_address=173
fault_bit=101
fault_plusargs="+sram_fault=$fault_macro +sram_fault_addr=$fault_address +sram_fault_bit=$fault_bit"
expect_plusargs="+expect_fail=$fault_macro +expect_address=$fault_address"

fail() {
    echo "BIST NETLIST FAIL: $*"
    exit 1
}

for tool in yosys iverilog vvp; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -s "$top_netlist" ] || fail "top netlist $top_netlist not found"
[ -s "$channel_netlist" ] || fail "partition netlist $channel_netlist not found"
mkdir -p "$build"

# CELL MODELS
# Behavioural models of the kit's cells come from its Liberty files. The
# clock gate has no function there, so its model is the testbench's own.
models=$build/cells.v
if [ ! -s "$models" ]; then
    libraries=$(ls "$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_TT_nldm_*.lib* 2>/dev/null) \
        || fail "kit Liberty files not found under $flow_home"
    script=""
    for library in $libraries; do
        script+="read_liberty -ignore_miss_func $library; "
    done
    yosys -q -p "${script} write_verilog -noattr $models.tmp" >"$build/cells.log" 2>&1 \
        || fail "yosys could not write the cell models (see $build/cells.log)"
    mv "$models.tmp" "$models"
fi

# BUILD
# Arguments: build name, top netlist. Every u_channel instance takes its
# definition from the partition netlist, and no RTL is read.
compile() {
    local name=$1 top=$2
    local work=$build/$name
    mkdir -p "$work"
    rm -f "$work/bist.vvp"
    local start=$SECONDS
    iverilog -g2012 -o "$work/bist.vvp" -s bist_netlist_tb \
        "$models" "$root/tb/models/ICGx1_ASAP7_75t_R.sv" "$root/tb/fakeram_256x128.sv" \
        "$channel_netlist" "$top" "$root/tests/bist_netlist/bist_netlist_tb.sv" >"$work/compile.log" 2>&1 \
        || { sed -n '1,20p' "$work/compile.log"; fail "$name: iverilog could not compile the netlists"; }
    # Icarus leaves out what it cannot model with only a "sorry".
    if grep -q 'sorry' "$work/compile.log"; then
        grep 'sorry' "$work/compile.log" | sed -n '1,10p'
        fail "$name: iverilog left constructs out (see $work/compile.log)"
    fi
    echo "$name: compiled in $((SECONDS - start)) s"
}

# SIMULATION
# Arguments: build name, run name, plusargs. Prints the run's report and
# returns 0 only on its pass line.
simulate() {
    local name=$1 run=$2 plusargs=$3
    local log=$build/$name/$run.log
    local start=$SECONDS
    local status=0
    # shellcheck disable=SC2086
    timeout "$time_limit" vvp -n "$build/$name/bist.vvp" $plusargs >"$log" 2>&1 || status=$?
    {
        echo "== $name $run: $plusargs"
        grep -v -e '^word ' -e '\$finish called' "$log" || true
        if [ "$status" -eq 124 ]; then
            echo "BIST NETLIST FAIL: simulation stopped after $time_limit s"
        elif [ "$status" -ne 0 ]; then
            echo "BIST NETLIST FAIL: vvp ended with status $status"
        fi
        echo "$name $run: simulated in $((SECONDS - start)) s"
    } >"$log.summary"
    [ "$status" -eq 0 ] || return 1
    [ "$(grep -c '^BIST NETLIST ' "$log")" -eq 1 ] || return 1
    # An error that a model reports ($error) fails the run too.
    if grep -q '^ERROR' "$log"; then
        echo "BIST NETLIST FAIL: errors reported in $log" >>"$log.summary"
        return 1
    fi
    grep -q '^BIST NETLIST PASS$' "$log"
}

# The SRAM model names every macro that it corrupts, and exactly one must be
# the chosen one.
check_fault() {
    local log=$1
    local corrupted
    corrupted=$(grep -c 'reads of address' "$log" || true)
    [ "$corrupted" -eq 1 ] || { echo "BIST NETLIST FAIL: $corrupted macros corrupted, expected 1"; return 1; }
    grep -q "(macro $fault_macro): reads of address $fault_address return bit $fault_bit inverted" "$log" \
        || { echo "BIST NETLIST FAIL: the SRAM model did not corrupt macro $fault_macro"; return 1; }
}

case $mode in
    runs)
        compile netlist "$top_netlist"
        simulate netlist pass "" & pass_job=$!
        simulate netlist fault "$fault_plusargs $expect_plusargs" & fault_job=$!
        failed=""
        wait "$pass_job" || failed="$failed pass"
        wait "$fault_job" || failed="$failed fault"
        cat "$build/netlist/pass.log.summary" "$build/netlist/fault.log.summary"
        check_fault "$build/netlist/fault.log" || failed="$failed fault"
        [ -z "$failed" ] || fail "run${failed# } failed"
        echo "BIST NETLIST PASS"
        ;;
    cases)
        # Each case is a filter on the top netlist, run as the fault or the
        # pass run with any plusargs that it names. BIST must fail, with
        # every line that the case names after "# Expected:".
        for case_file in "$root"/tests/cases/bist_netlist_*.sh; do
            stem=$(basename "${case_file%.*}")
            run=$(sed -n 's/^# Run: //p' "$case_file")
            extra=$(sed -n 's/^# Plusargs: //p' "$case_file")
            case $run in
                pass) plusargs=$extra ;;
                fault) plusargs="$fault_plusargs $expect_plusargs $extra" ;;
                *) fail "$stem: no '# Run: pass' or '# Run: fault' line" ;;
            esac
            mkdir -p "$build/$stem"
            patched=$build/$stem/top.v
            bash "$case_file" <"$top_netlist" >"$patched" || fail "$stem: the case could not edit the netlist"
            if [ -z "$extra" ] && cmp -s "$top_netlist" "$patched"; then
                fail "$stem: the case changes neither the netlist nor the plusargs"
            fi
            compile "$stem" "$patched"
            if simulate "$stem" "$run" "$plusargs"; then
                cat "$build/$stem/$run.log.summary"
                fail "$stem: not caught"
            fi
            cat "$build/$stem/$run.log.summary"
            while read -r expected; do
                grep -qF "$expected" "$build/$stem/$run.log" || fail "$stem: failed without '$expected'"
            done < <(sed -n 's/^# Expected: //p' "$case_file")
            echo "case caught: $stem"
        done
        ;;
    *)
        fail "usage: $0 runs|cases"
        ;;
esac
