#!/usr/bin/env bash
# Run-time copy of the ASAP7 platform without the withdrawn macro
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target=${KIT_DIR:-$root/build/kit/asap7}
withdrawn=fakeram_256x128

[ -d "$source_dir" ] || { echo "kit_setup: no platform at $source_dir" >&2; exit 1; }

# Up to date
stamp="$source_dir $(sha1sum "$0" | cut -d' ' -f1)"
if [ -f "$target/.kit_stamp" ] && [ "$(cat "$target/.kit_stamp")" = "$stamp" ]; then
  echo "kit_setup: $target is up to date"
  exit 0
fi

# Build beside the target and swap it in, so that a running flow never sees half a kit
mkdir -p "$(dirname "$target")"
staging=$(mktemp -d "$target.new.XXXXXX")
chmod 755 "$staging"
trap 'rm -rf "$staging"' EXIT

# Large files stay links into the installed platform, small ones are copied
(cd "$source_dir" && find . -type f -o -type l) | sort | while read -r file; do
  name=$(basename "$file")
  case "$name" in
    "$withdrawn".*) continue ;;
  esac
  mkdir -p "$staging/$(dirname "$file")"
  if [ "$(stat -L -c %s "$source_dir/$file")" -gt 65536 ]; then
    ln -s "$source_dir/${file#./}" "$staging/$file"
  else
    cp -L "$source_dir/$file" "$staging/$file"
  fi
done

# The copy must not name the withdrawn macro anywhere
if find -L "$staging" -name "$withdrawn*" | grep -q .; then
  echo "kit_setup: a file named $withdrawn is still in the copy" >&2
  exit 1
fi
if grep -R -l -F "$withdrawn" "$staging" --exclude='*.gz'; then
  echo "kit_setup: the files above still reference $withdrawn" >&2
  exit 1
fi
for file in $(find -L "$staging" -name '*.gz'); do
  if zcat "$file" | grep -q -F "$withdrawn"; then
    echo "kit_setup: $file still references $withdrawn" >&2
    exit 1
  fi
done

echo "$stamp" > "$staging/.kit_stamp"
if [ -e "$target" ]; then
  mv "$target" "$staging.old"
fi
mv "$staging" "$target"
rm -rf "$staging.old"
trap - EXIT
echo "kit_setup: $target holds asap7 without $withdrawn"
