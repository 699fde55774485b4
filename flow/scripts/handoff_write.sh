#!/bin/bash
# Usage: handoff_write.sh OUT_DIR
# The sources come from the environment: HANDOFF_CHANNEL_SIGNOFF and
# HANDOFF_TOP_SIGNOFF (sign-off runs), HANDOFF_CHANNEL_VIEWS (LEF and
# Liberty), HANDOFF_CHANNEL_GDS, HANDOFF_TOP_GDS, HANDOFF_CONSTRAINTS and
# HANDOFF_MODES.
set -u

out=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
python=${PYTHON_EXE:-python3}
manifest_rows=()

shorten() {
  local path
  path=$(realpath -s "$1")
  echo "${path#"$root"/}"
}

# Copies one view and keeps its row for the manifest
put() {
  local source=$1 target=$2
  mkdir -p "$(dirname "$out/$target")"
  cp "$source" "$out/$target" || exit 1
  manifest_rows+=("$target|$(shorten "$source")")
}

# SOURCES
corners=(SS TT FF)
declare -A liberty=([SS]=slow [TT]=typical [FF]=fast)
read -r -a modes <<< "${HANDOFF_MODES:-func mbist shift capture}"
sources=(
  "$HANDOFF_CHANNEL_VIEWS/output_channel.lef"
  "$HANDOFF_CHANNEL_GDS"
  "$HANDOFF_CHANNEL_SIGNOFF/layout/final.v"
  "$HANDOFF_TOP_GDS"
  "$HANDOFF_TOP_SIGNOFF/layout/final.v"
)
for corner in "${corners[@]}"; do
  sources+=("$HANDOFF_CHANNEL_VIEWS/output_channel_${liberty[$corner]}.lib"
            "$HANDOFF_CHANNEL_SIGNOFF/parasitics/$corner.spef"
            "$HANDOFF_TOP_SIGNOFF/parasitics/$corner.spef")
done
for level in output_channel splitter_core; do
  for mode in "${modes[@]}"; do
    sources+=("$HANDOFF_CONSTRAINTS/$level/$mode.sdc")
  done
done
missing=0
for source in "${sources[@]}"; do
  if [ ! -f "$source" ]; then
    echo "ERROR $source not found"
    missing=1
  fi
done
if (( missing )); then
  echo "HANDOFF NOT WRITTEN"
  exit 1
fi

# A new hand-off replaces the old one whole, so that no stale view remains.
mkdir -p "$out"
rm -rf "$out/output_channel" "$out/splitter_core" "$out/MANIFEST.txt" "$out/README.txt"

# PARTITION
put "$HANDOFF_CHANNEL_VIEWS/output_channel.lef" output_channel/output_channel.lef
for corner in "${corners[@]}"; do
  put "$HANDOFF_CHANNEL_VIEWS/output_channel_${liberty[$corner]}.lib" "output_channel/output_channel_$corner.lib"
done
put "$HANDOFF_CHANNEL_GDS" output_channel/output_channel.gds
put "$HANDOFF_CHANNEL_SIGNOFF/layout/final.v" output_channel/output_channel.v
for corner in "${corners[@]}"; do
  put "$HANDOFF_CHANNEL_SIGNOFF/parasitics/$corner.spef" "output_channel/output_channel_$corner.spef"
done

# TOP
put "$HANDOFF_TOP_SIGNOFF/layout/final.v" splitter_core/splitter_core.v
for corner in "${corners[@]}"; do
  put "$HANDOFF_TOP_SIGNOFF/parasitics/$corner.spef" "splitter_core/splitter_core_$corner.spef"
done

# ASSEMBLED GDS
# The top's GDS is handed off unchanged when it already holds the
# partition's layout, else the partition's GDS is merged into it.
mkdir -p "$out/splitter_core"
verdict=$("$python" "$root/flow/scripts/handoff_assemble.py" "$HANDOFF_TOP_GDS" "$HANDOFF_CHANNEL_GDS" \
          "$out/splitter_core/splitter_core.gds" 2>&1)
status=$?
echo "assembled GDS: $verdict"
if (( status != 0 )); then
  echo "HANDOFF NOT WRITTEN"
  exit 1
fi
case $verdict in
  complete)
    put "$HANDOFF_TOP_GDS" splitter_core/splitter_core.gds ;;
  merged)
    manifest_rows+=("splitter_core/splitter_core.gds|$(shorten "$HANDOFF_TOP_GDS") merged with $(shorten "$HANDOFF_CHANNEL_GDS")") ;;
  *)
    echo "ERROR unexpected answer from handoff_assemble.py"
    echo "HANDOFF NOT WRITTEN"
    exit 1 ;;
esac

# CONSTRAINTS
# Each mode's SDC with the files that it sources from its own folder, which
# stay side by side. A file sourced by absolute path is not copied.
external=()
for level in output_channel splitter_core; do
  pending=("${modes[@]/%/.sdc}")
  done_files=()
  while (( ${#pending[@]} )); do
    file=${pending[0]}
    pending=("${pending[@]:1}")
    [[ " ${done_files[*]} " == *" $file "* ]] && continue
    done_files+=("$file")
    source=$HANDOFF_CONSTRAINTS/$level/$file
    if [ ! -f "$source" ]; then
      echo "ERROR $source not found"
      echo "HANDOFF NOT WRITTEN"
      exit 1
    fi
    put "$source" "$level/sdc/$file"
    while read -r line; do
      if [[ $line =~ ^source\ \[file\ join\ \[file\ dirname\ \[info\ script\]\]\ ([A-Za-z0-9_.]+)\]$ ]]; then
        pending+=("${BASH_REMATCH[1]}")
      elif [[ $line =~ ^source\ (/[^ ]+)$ ]]; then
        [[ " ${external[*]} " == *" ${BASH_REMATCH[1]} "* ]] || external+=("${BASH_REMATCH[1]}")
      else
        echo "ERROR $source: cannot follow '$line'"
        echo "HANDOFF NOT WRITTEN"
        exit 1
      fi
    done < <(grep -E '^\s*source\s' "$source" | sed -E 's/^\s+//; s/\s+$//')
  done
done

# README AND MANIFEST
put "$root/flow/scripts/handoff_README.txt" README.txt
commit=$(git -C "$root" rev-parse --short HEAD 2>/dev/null || echo unknown)
if ! git -C "$root" diff --quiet HEAD -- "$HANDOFF_CONSTRAINTS" flow/scripts/handoff_README.txt 2>/dev/null; then
  commit="$commit, with local changes to the constraints or README"
fi
{
  echo "Hand-off of splitter_core with output_channel, written by make handoff at commit $commit."
  echo "Each row: md5, file, source. The SDCs also source ${external[*]:-nothing outside}, which is not copied."
  echo
  for row in "${manifest_rows[@]}"; do
    target=${row%%|*}
    source=${row#*|}
    printf '%s  %-42s  %s\n' "$(md5sum "$out/$target" | cut -d' ' -f1)" "$target" "$source"
  done
} > "$out/MANIFEST.txt"

echo "hand-off written to $out: ${#manifest_rows[@]} files, listed in $out/MANIFEST.txt"
