#!/usr/bin/env bash
# Date every tracked file by the time its content was first seen in this build
# tree, so that make reruns a stage only when its inputs' content changed. A
# fresh checkout dates every file now; this puts the unchanged ones back. The
# date of the change is kept, so that a make that runs this again (a recursive
# one, or the next one after a failed stage) still sees the change.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
record=$root/build/.content
old_date=200001010000

mkdir -p "$record"
cd "$root"

# One date for every file seen in this pass. Dates taken file by file would
# make a generated file (doc/pin_order.csv) older than its generator, seen a
# second later, and every make would build it and the top again.
now=$(date +%s)
git ls-files -z | while IFS= read -r -d '' file; do
  [ -f "$file" ] || continue
  sum=$(sha1sum "$file" | cut -d' ' -f1)
  key=$record/$(printf '%s' "$file" | tr '/' '%')
  recorded="" seen=""
  [ -f "$key" ] && read -r recorded seen < "$key"
  if [ "$recorded" = "$sum" ]; then
    if [ -n "$seen" ]; then
      touch -h -d "@$seen" "$file"
    else
      touch -h -t "$old_date" "$file"
    fi
  else
    echo "$sum $now" > "$key"
    touch -h -d "@$now" "$file"
  fi
done
