#!/usr/bin/env bash
# Give every tracked file whose content is unchanged since the last build an
# old date, so that make reruns a stage only when its inputs' content changed.
# A fresh checkout dates every file now; this puts the unchanged ones back.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
record=$root/build/.content
old_date=200001010000

mkdir -p "$record"
cd "$root"
git ls-files -z | while IFS= read -r -d '' file; do
  [ -f "$file" ] || continue
  sum=$(sha1sum "$file" | cut -d' ' -f1)
  key=$record/$(printf '%s' "$file" | tr '/' '%')
  if [ -f "$key" ] && [ "$(cat "$key")" = "$sum" ]; then
    touch -h -t "$old_date" "$file"
  else
    echo "$sum" > "$key"
  fi
done
