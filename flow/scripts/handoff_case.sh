#!/bin/bash
# Usage: handoff_case.sh CASE HANDOFF_DIR OUT_DIR JOBS
# CASE is a sed script. Its "# File:" line names the hand-off file that it
# edits, and each "# Expected:" line a text that the read-back must print.
set -u

case_file=$1
handoff=$(realpath "$2")
out=$3
jobs=$4
root=$(cd "$(dirname "$0")/../.." && pwd)

target=$(sed -n 's/^# File: //p' "$case_file")
if [ -z "$target" ] || [ ! -f "$handoff/$target" ]; then
  echo "CASE BROKEN: $case_file names no file of $handoff"
  exit 1
fi

# The case's hand-off links every file to the good one, except the edited
# file, whose md5 in the manifest is brought up to date, so that only the
# edit itself can fail the read-back.
rm -rf "$out"
mkdir -p "$out"
cp -rs "$handoff" "$out/handoff"
rm "$out/handoff/$target" "$out/handoff/MANIFEST.txt"
sed -f "$case_file" "$handoff/$target" > "$out/handoff/$target"
if cmp -s "$handoff/$target" "$out/handoff/$target"; then
  echo "CASE BROKEN: $case_file does not change $target"
  exit 1
fi
old_md5=$(md5sum < "$handoff/$target" | cut -d' ' -f1)
new_md5=$(md5sum < "$out/handoff/$target" | cut -d' ' -f1)
sed "s|^$old_md5  $target |$new_md5  $target |" "$handoff/MANIFEST.txt" > "$out/handoff/MANIFEST.txt"

"$root/flow/scripts/handoff_readback.sh" "$out/handoff" "$out/logs" "$jobs" > "$out/readback.log" 2>&1

if ! tail -n 1 "$out/readback.log" | grep -qx 'HANDOFF READBACK FAIL'; then
  echo "CASE NOT CAUGHT: $case_file"
  exit 1
fi
while read -r expected; do
  if ! grep -qF "$expected" "$out/readback.log"; then
    echo "CASE FAILED OTHERWISE: $case_file lacks '$expected' (log $out/readback.log)"
    exit 1
  fi
done < <(sed -n 's/^# Expected: //p' "$case_file")
echo "case caught: $case_file"
grep -E '^FAIL ' "$out/readback.log" | head -n 3 | sed 's/^/  /'
