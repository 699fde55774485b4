#!/bin/bash
# Usage: handoff_readback.sh HANDOFF_DIR LOG_DIR JOBS
set -u

handoff=${1%/}
logs=$2
jobs=$3
root=$(cd "$(dirname "$0")/../.." && pwd)
python=${PYTHON_EXE:-python3}
failed=0

fail() {
  echo "FAIL $*"
  failed=1
}

finish() {
  if (( failed )); then
    echo "HANDOFF READBACK FAIL"
    exit 1
  fi
  echo "HANDOFF READBACK PASS"
  exit 0
}

mkdir -p "$logs"
rm -f "$logs"/*.log

# TOOLS
command -v sta > /dev/null || fail "sta not found"
"$python" -c 'import klayout.db' 2> /dev/null || fail "$python has no klayout module"
[ -d "$handoff" ] || fail "$handoff not found"
(( failed )) && finish

# MANIFEST
# Every file of the hand-off is listed with the md5 that it had when written.
manifest=$handoff/MANIFEST.txt
listed=()
if [ ! -f "$manifest" ]; then
  fail "$manifest not found"
else
  mismatched=0
  while read -r md5 file source; do
    listed+=("$file")
    if [ ! -f "$handoff/$file" ]; then
      fail "$file is listed in MANIFEST.txt but not found"
    elif [ "$(md5sum < "$handoff/$file" | cut -d' ' -f1)" != "$md5" ]; then
      fail "$file does not match its md5 in MANIFEST.txt"
      mismatched=1
    fi
  done < <(grep -E '^[0-9a-f]{32}  ' "$manifest")
  while read -r file; do
    [[ " ${listed[*]} " == *" $file "* ]] || fail "$file is not listed in MANIFEST.txt"
  done < <(cd "$handoff" && find -L . -type f ! -name MANIFEST.txt | sed 's|^\./||' | sort)
  if (( ${#listed[@]} == 0 )); then
    fail "MANIFEST.txt lists no file"
  elif (( !mismatched )); then
    echo "READ $manifest: ${#listed[@]} files, each with the md5 listed"
  fi
fi

# LAYOUT
"$python" "$root/flow/scripts/handoff_layout.py" "$handoff" > "$logs/layout.log" 2>&1
grep -E '^(READ|FAIL|NOTE|  )' "$logs/layout.log"
if ! tail -n 1 "$logs/layout.log" | grep -qx 'LAYOUT PASS'; then
  fail "layout read-back did not pass (log $logs/layout.log)"
fi

# TIMING VIEWS
# One sta session for each level, corner and mode, since an SDC once read
# cannot be taken back.
sessions=()
for level in output_channel splitter_core; do
  for corner in SS TT FF; do
    for mode in ${HANDOFF_MODES:-func mbist shift capture}; do
      sessions+=("$level $corner $mode")
    done
  done
done
for session in "${sessions[@]}"; do
  read -r level corner mode <<< "$session"
  while (( $(jobs -r | wc -l) >= jobs )); do
    wait -n
  done
  READBACK_LEVEL=$level READBACK_CORNER=$corner READBACK_MODE=$mode READBACK_DIR=$handoff \
    sta -no_splash -threads 1 -exit "$root/flow/scripts/handoff_readback.tcl" \
    > "$logs/$level.$corner.$mode.log" 2>&1 &
done
wait

for session in "${sessions[@]}"; do
  read -r level corner mode <<< "$session"
  log=$logs/$level.$corner.$mode.log
  grep -E '^FAIL ' "$log"
  # A message that names a missing object fails the session even where
  # the script did not catch it.
  unmatched=$(grep -v '^FAIL ' "$log" | grep -ci 'not found')
  if (( unmatched > 0 )); then
    grep -v '^FAIL ' "$log" | grep -i 'not found' | head -n 5
    fail "$session: sta reported objects not found (count $unmatched, log $log)"
  fi
  setup=$(sed -n 's/^TIMED setup [^:]*: worst slack \([^ ]*\) ps.*/\1/p' "$log")
  hold=$(sed -n 's/^TIMED hold [^:]*: worst slack \([^ ]*\) ps.*/\1/p' "$log")
  if tail -n 1 "$log" | grep -qx "SESSION PASS $session"; then
    echo "READ $session: linked, annotated and constrained; setup ${setup:-?} ps, hold ${hold:-?} ps (not judged)"
  else
    fail "session $session did not pass (log $log)"
  fi
done

# WHAT WAS READ
read_files=$(cat "$logs"/*.log | sed -n 's/^READ \([^ ,:]*\).*/\1/p' | sort -u)
echo "Read $(grep -c "^$handoff/" <<< "$read_files") of the ${#listed[@]} files that MANIFEST.txt lists, and outside the hand-off:"
grep -v "^$handoff/" <<< "$read_files" | sed 's/^/  /'
for file in "${listed[@]}"; do
  if ! grep -qxF "$handoff/$file" <<< "$read_files"; then
    case $file in
      README.txt) echo "NOT READ $file (a document)" ;;
      *) fail "$file was not read" ;;
    esac
  fi
done

finish
