#!/bin/bash
# Usage: flat_timing.sh OUT_DIR JOBS
# TOP_NETLIST and CHANNEL_NETLIST name the netlists. TOP_SPEF_SS, TOP_SPEF_FF,
# CHANNEL_SPEF_SS and CHANNEL_SPEF_FF name the parasitics, all or none.
# VIEW_SS and VIEW_FF name the partition's timing views; with them, the
# top's own timing through the views is compared with the flat timing at
# every partition pin.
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

views=0
if [ -n "${VIEW_SS:-}" ] && [ -n "${VIEW_FF:-}" ] && [ -n "${TOP_SPEF_SS:-}" ]; then
  views=1
fi

# One session for each mode and corner, as sign-off times them.
# FLAT_MODES and FLAT_CORNERS narrow the list for a bad-input case.
sessions=()
for mode in ${FLAT_MODES:-func mbist shift capture}; do
  for corner in ${FLAT_CORNERS:-SS FF}; do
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
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC_DIR=$root/constraints/splitter_core FLAT_WORK=$out/work.$mode.$corner \
    FLAT_PINS=$out/pins.flat.$mode.$corner.tsv TOP_SPEF=${!top_spef:-} CHANNEL_SPEF=${!channel_spef:-} \
    sta -no_splash -threads 1 -exit "$root/checks/flat_timing.tcl" > "$out/$mode.$corner.log" 2>&1 &
  if (( views )); then
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC_DIR=$root/constraints/splitter_core \
      FLAT_PINS=$out/pins.views.$mode.$corner.tsv TOP_SPEF=${!top_spef} \
      sta -no_splash -threads 1 -exit "$root/checks/top_views.tcl" > "$out/views.$mode.$corner.log" 2>&1 &
  fi
done
wait

failed=0
for session in "${sessions[@]}"; do
  read -r mode corner <<< "$session"
  log=$out/$mode.$corner.log
  grep -E '^(  |NOTE|PASS|FAIL|ERROR|linked|libraries|constraints|parasitics|no parasitics) ' "$log"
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

# VIEWS AGAINST FLAT TIMING
# At every partition pin, the top's own timing through the views may read
# at most 2 ps more slack than the flat run: setup at SS and hold at FF.
# The other two are printed. The slow view carries the late clock-to-output
# arcs and the fast view the early ones, so hold at SS and setup at FF
# through the views are not what the views are for.
if (( views )); then
  for session in "${sessions[@]}"; do
    read -r mode corner <<< "$session"
    log=$out/views.$mode.$corner.log
    if ! tail -n 1 "$log" | grep -q "^CHECK PASS top_views $mode $corner$"; then
      echo "FAIL views session $mode $corner did not pass (log $log)"
      failed=1
      continue
    fi
    judged=$([ "$corner" = SS ] && echo setup || echo hold)
    # Where the mode's SDC bounds the scan ports by a maximum delay that
    # ignores clock latency, the partition's scan pins are not judged for
    # setup: the view's check arc counts the partition's clock latency and
    # flat timing does not, so the two differ by design, far from any limit.
    bound_scan=0
    if grep -q '^set_max_delay .*-ignore_clock_latency -from \[get_ports scan_in\*\]' "$root/constraints/splitter_core/$mode.sdc"; then
      bound_scan=1
    fi
    awk -F '\t' -v mode="$mode" -v corner="$corner" -v judged="$judged" -v bound_scan="$bound_scan" '
      NR == FNR { setup[$1] = $2; hold[$1] = $3; next }
      # The clock pin is left out: flat, the slack through it is that of every
      # path inside the partition.
      $1 ~ /\/pix_clk$/ { next }
      {
        pins++
        if (!($1 in setup)) { missing++; next }
        for (check = 0; check < 2; check++) {
          name = check ? "hold" : "setup"
          flat = check ? hold[$1] : setup[$1]
          view = check ? $3 : $2
          # The views are written with scan_en and test_mode held at 0, so
          # they carry no arc for those pins, which only the flat run times
          # where a mode leaves them free (scan_en in capture).
          if (flat != "" && view == "" && $1 ~ /\/(scan_en|test_mode)$/) { held[name]++; held_example = $1; continue }
          if ((flat == "") != (view == "")) { unmatched[name]++; example[name] = $1; continue }
          if (flat == "") continue
          if (!check && bound_scan && $1 ~ /\/scan_(in|out)\[/) { bound++; bound_example = $1; continue }
          difference = view - flat
          if (!(name in worst) || difference > worst[name]) { worst[name] = difference; at[name] = $1 }
          if (name == judged && difference > 2.0) over++
        }
      }
      END {
        if (pins == 0) { print "FAIL views " mode " " corner ": no partition pin read"; exit 1 }
        if (missing > 0) { print "FAIL views " mode " " corner ": " missing " pins missing from the flat run"; exit 1 }
        for (check = 0; check < 2; check++) {
          name = check ? "hold" : "setup"
          if (held[name] > 0) printf "NOTE views %s %s %s: %d pins held in the views and timed flat only (%s)\n", mode, corner, name, held[name], held_example
        }
        if (bound > 0) printf "NOTE views %s %s setup: %d scan pins under the SDC'"'"'s tester-period bound not judged (%s)\n", mode, corner, bound, bound_example
        status = 0
        for (check = 0; check < 2; check++) {
          name = check ? "hold" : "setup"
          if (unmatched[name] > 0) {
            printf "FAIL views %s %s %s: %d pins timed in one run only (%s)\n", mode, corner, name, unmatched[name], example[name]
            status = 1
          }
          if (!(name in worst)) continue
          verdict = name == judged ? (worst[name] > 2.0 ? "FAIL" : "PASS") : "NOTE"
          if (verdict == "FAIL") status = 1
          printf "%s views %s %s %s: the views read at most %.1f ps more slack than flat timing (%s)%s\n", verdict, mode, corner, name, worst[name], at[name], verdict == "NOTE" ? ", not judged" : ""
        }
        exit status
      }' "$out/pins.flat.$mode.$corner.tsv" "$out/pins.views.$mode.$corner.tsv" || failed=1
  done
else
  echo "NOTE views not compared: VIEW_SS, VIEW_FF and the parasitics are needed"
fi

if (( failed )); then
  echo "CHECK FAIL flat_timing"
  exit 1
fi
echo "CHECK PASS flat_timing"
