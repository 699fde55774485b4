#!/bin/bash
# Usage: partition_view.sh OUT_DIR JOBS [CORNER ...]
# VIEW_NETLIST names the partition's routed netlist, VIEW_SPEF_SS and
# VIEW_SPEF_FF its parasitics, VIEW_LIBERTY_SS and VIEW_LIBERTY_FF its
# timing views. The corners are SS and FF unless named.
set -u

out=$1
jobs=$2
shift 2
corners=("$@")
if (( ${#corners[@]} == 0 )); then
  corners=(SS FF)
fi
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
rm -f "$out"/*.tsv "$out"/*.log

fail() {
  echo "ERROR $1"
  echo "CHECK FAIL partition_view"
  exit 1
}

command -v sta > /dev/null || fail "sta not found"
[[ -f ${VIEW_NETLIST:-} ]] || fail "partition netlist '${VIEW_NETLIST:-}' not found"

# WRAPPER
# One instance of the view, each port wired to a wrapper port of the same
# name, from the port declarations of the partition's netlist.
wrapper=$out/output_channel_wrapper.v
awk '
  /^module output_channel[ (]/ { inside = 1; next }
  inside && /^endmodule/ { exit }
  inside && /^[ \t]*(input|output|inout)[ \t]/ {
    line = $0
    sub(/;.*/, "", line)
    direction = line
    sub(/^[ \t]*/, "", direction)
    sub(/[ \t].*/, "", direction)
    sub(/^[ \t]*(input|output|inout)[ \t]*/, "", line)
    range = ""
    if (match(line, /^\[[0-9]+:[0-9]+\][ \t]*/)) {
      range = substr(line, 1, RLENGTH)
      line = substr(line, RLENGTH + 1)
    }
    count = split(line, names, /[ \t]*,[ \t]*/)
    for (i = 1; i <= count; i++) {
      gsub(/[ \t]/, "", names[i])
      declarations = declarations "  " direction " " range names[i] ";\n"
      ports = ports (ports == "" ? "" : ", ") names[i]
      connections = connections (connections == "" ? "" : ",\n") "    ." names[i] "(" names[i] ")"
      total++
    }
  }
  END {
    if (total == 0) exit 1
    printf "module output_channel_wrapper (%s);\n%s\n  output_channel u_channel (\n%s\n  );\nendmodule\n", \
      ports, declarations, connections
  }
' "$VIEW_NETLIST" > "$wrapper" || fail "no port declarations of output_channel in $VIEW_NETLIST"
echo "wrapper $wrapper: $(grep -cE '^  (input|output|inout) ' "$wrapper") port declarations"

# SESSIONS
# A layout and a view session for each corner, all at once up to JOBS.
sessions=()
for corner in "${corners[@]}"; do
  sessions+=("layout $corner" "view $corner")
done

started=$SECONDS
for session in "${sessions[@]}"; do
  read -r step corner <<< "$session"
  spef=VIEW_SPEF_$corner
  liberty=VIEW_LIBERTY_$corner
  while (( $(jobs -r | wc -l) >= jobs )); do
    wait -n
  done
  VIEW_STEP=$step VIEW_CORNER=$corner VIEW_TABLE=$out/$step.$corner.tsv \
    VIEW_SPEF=${!spef:-} VIEW_LIBERTY=${!liberty:-} VIEW_WRAPPER=$wrapper \
    sta -no_splash -threads 1 -exit "$root/checks/partition_view.tcl" > "$out/$step.$corner.log" 2>&1 &
done
wait
echo "${#sessions[@]} sessions in $(( SECONDS - started )) s"

failed=0
for session in "${sessions[@]}"; do
  read -r step corner <<< "$session"
  log=$out/$step.$corner.log
  grep -E '^(ERROR|linked|parasitics|pins) ' "$log"
  unread=$(grep -cE 'Warning 16(48|50): .*not found' "$log")
  if (( unread > 0 )); then
    echo "FAIL $step $corner: $unread SPEF names match no net or instance, so their parasitics were not read (log $log)"
    failed=1
  fi
  if ! tail -n 1 "$log" | grep -q "^SESSION DONE partition_view $step $corner$"; then
    echo "FAIL session $step $corner did not finish (log $log)"
    failed=1
  fi
done

# COMPARISON
VIEW_STEP=compare VIEW_CORNER="${corners[*]}" VIEW_TABLE=$out \
  sta -no_splash -threads 1 -exit "$root/checks/partition_view.tcl" > "$out/compare.log" 2>&1
compared=$?
cat "$out/compare.log"
if (( compared != 0 )) || ! tail -n 1 "$out/compare.log" | grep -q '^COMPARE PASS$'; then
  failed=1
fi

if (( failed )); then
  echo "CHECK FAIL partition_view"
  exit 1
fi
echo "CHECK PASS partition_view"
