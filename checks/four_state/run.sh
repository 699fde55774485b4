#!/bin/bash
# Usage: run.sh OUT_DIR [TOP_NETLIST CHANNEL_NETLIST]
set -u

out=$1
top_netlist=${2:-}
channel_netlist=${3:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
name=four_state
if [[ -n $top_netlist ]]; then
  name="four_state netlist"
fi

finish() {
  if [[ $1 == 0 ]]; then
    echo "CHECK PASS $name"
    exit 0
  fi
  echo "CHECK FAIL $name"
  exit 1
}

fail() {
  echo "ERROR $1"
  finish 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
mkdir -p "$out" || fail "cannot create $out"

# SOURCES
# FOUR_STATE_PATCH names a patch that is applied to a copy of the RTL.
models=("$root/tb/fakeram_256x128.sv")
if [[ -z $top_netlist ]]; then
  source_root=$root
  if [[ -n ${FOUR_STATE_PATCH:-} ]]; then
    [[ -f $FOUR_STATE_PATCH ]] || fail "patch $FOUR_STATE_PATCH not found"
    source_root=$out/patched
    rm -rf "$source_root"
    mkdir -p "$source_root"
    cp -r "$root/rtl" "$source_root/"
    patch -s -p1 -d "$source_root" < "$FOUR_STATE_PATCH" || fail "patch $FOUR_STATE_PATCH does not apply"
    echo "patched: $FOUR_STATE_PATCH"
  fi
  design=()
  for list in files_common.f files_channel.f files_top.f; do
    [[ -f $source_root/rtl/$list ]] || fail "$source_root/rtl/$list not found"
    while read -r file; do
      [[ -n $file ]] && design+=("$source_root/$file")
    done < "$source_root/rtl/$list"
  done
  models+=("$root/tb/models/ICGx1_ASAP7_75t_R.sv")
  label="RTL"
else
  [[ -n $channel_netlist ]] || fail "a top netlist needs the partition's netlist too"
  design=("$top_netlist" "$channel_netlist")
  label="netlists $top_netlist and $channel_netlist"

  # Cell models
  # The kit ships models of its RVT cells only. The LVT and SLVT cells are
  # the same logic, so their models are copies with the suffix changed.
  kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  cells=$out/cells
  rm -rf "$cells"
  mkdir -p "$cells"
  for file in "$kit_models"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v "$kit_models/empty.v"; do
    [[ -f $file ]] || fail "cell model $file not found"
    base=$(basename "$file" .v)
    cp "$file" "$cells/$base.v"
    # Only the RVT file keeps the primitives, which all three copies use.
    for flavor in L SL; do
      sed -e '/^primitive /,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$file" > "$cells/${base}_$flavor.v"
    done
  done
  models+=("$cells"/*.v)
fi
for file in "${design[@]}" "${models[@]}"; do
  [[ -f $file ]] || fail "$file not found"
done
echo "design: $label"

# COMPILE AND RUN
if ! iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb \
       "$root/checks/four_state/four_state_tb.sv" "${design[@]}" "${models[@]}" \
       > "$out/compile.log" 2>&1; then
  sed -n '1,20p' "$out/compile.log"
  fail "iverilog could not compile the design (log $out/compile.log)"
fi
# Icarus skips some constructs that it cannot model with only a "sorry",
# which would leave part of the design unsimulated. The one exception is
# the path delays of the kit's flop models, which a zero-delay run has no
# use for.
if grep 'sorry' "$out/compile.log" | grep -qv 'ifnone with an edge-sensitive path'; then
  grep 'sorry' "$out/compile.log" | grep -v 'ifnone with an edge-sensitive path' | sed -n '1,20p'
  fail "iverilog left constructs out (log $out/compile.log)"
fi

# The plain run and the reset run (+resets) go side by side.
vvp -n "$out/four_state.vvp" > "$out/run.log" 2>&1 &
plain=$!
vvp -n "$out/four_state.vvp" +resets > "$out/run_resets.log" 2>&1 &
resets=$!
wait $plain
plain_status=$?
wait $resets
resets_status=$?

# Icarus prints $error and failed assertions as "ERROR: file:line: ...",
# so those lines count as well. Only the first ten of them are shown.
failed=0
for log in run.log run_resets.log; do
  grep -E '^(PASS|FAIL|ERROR) ' "$out/$log"
  grep -E '^ERROR:' "$out/$log" | head -n 10
done
for log in run.log run_resets.log; do
  status=$plain_status
  [[ $log == run_resets.log ]] && status=$resets_status
  if [[ $status != 0 ]]; then
    echo "ERROR vvp ended with status $status (log $out/$log)"
    failed=1
  elif ! grep -q '^four_state finished' "$out/$log"; then
    echo "ERROR the bench did not reach its report (log $out/$log)"
    failed=1
  elif grep -qE '^(FAIL|ERROR)[ :]' "$out/$log"; then
    failed=1
  fi
done
if [[ $failed != 0 ]]; then
  finish 1
fi
finish 0
