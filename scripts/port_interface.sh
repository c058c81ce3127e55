#!/usr/bin/env bash
# What the top reads of the partition views: port_interface.sh VIEW_DIR OUT_DIR
set -euo pipefail

views=$1
out=$2
lef=$views/coho_port.lef
libs=("$views/coho_port_SS.lib" "$views/coho_port_FF.lib" "$views/coho_port_TT.lib")

# A dry run reaches here before the partition has written any views
missing=""
for file in "$views/READY" "$lef" "${libs[@]}"; do
  [ -f "$file" ] || missing="$missing $file"
done
if [ -n "$missing" ]; then
  if [ -n "${DRY_RUN:-}" ]; then
    echo "port_interface: no views yet in $views"
    exit 0
  fi
  echo "port_interface: missing$missing" >&2
  exit 1
fi

mkdir -p "$out"
work=$(mktemp -d "$out/.new.XXXXXX")
trap 'rm -rf "$work"' EXIT

# Replace a file only when its content differs. A first one takes the date of
# the view it comes from, so that a top built before these files existed is
# judged as it was by the views' own dates.
update() {
  if [ ! -f "$out/$1" ]; then
    touch -r "$2" "$work/$1"
    mv "$work/$1" "$out/$1"
    echo "port_interface: $1 written, dated as $(basename "$2")"
  elif ! cmp -s "$work/$1" "$out/$1"; then
    mv "$work/$1" "$out/$1"
    echo "port_interface: $1 changed"
  fi
}

# Ports
# Pins and buses of the cell, with the bit range of each bus from its type.
# The pins inside a bus group are its bits and are left out.
awk '
  function name_of(text) {
    sub(/^[^(]*\([ \t]*"?/, "", text)
    sub(/"?[ \t]*\).*$/, "", text)
    return text
  }
  {
    line = $0
    opened = gsub(/\{/, "{", line)
    closed = gsub(/\}/, "}", line)
    if (opened && match($0, /^[ \t]*[a-z_]+[ \t]*\(/)) {
      keyword = $0
      sub(/^[ \t]*/, "", keyword)
      sub(/[ \t]*\(.*$/, "", keyword)
      group[depth + 1] = keyword
      label[depth + 1] = name_of($0)
      if (depth == 1 && keyword == "cell") { cells++; cell = label[2] }
      if (depth == 2 && group[2] == "cell" && keyword ~ /^(pin|bus|bundle)$/) {
        if (keyword == "bundle") { print "port_interface: bundle " label[3] " not read" > "/dev/stderr"; failed = 1 }
        count++
        order[count] = label[3]
        kind[label[3]] = keyword
      }
    }
    depth += opened
    if (depth == 3 && group[3] ~ /^(pin|bus)$/ && $1 ~ /^(direction|bus_type)$/) {
      value = $0
      sub(/^[^:]*:[ \t]*"?/, "", value)
      sub(/"?[ \t]*;.*$/, "", value)
      attribute[label[3], $1] = value
    }
    if (depth == 2 && group[2] == "type" && $1 ~ /^bit_(from|to)$/) {
      value = $0
      sub(/^[^:]*:[ \t]*/, "", value)
      sub(/[ \t]*;.*$/, "", value)
      bits[label[2], $1] = value
    }
    depth -= closed
  }
  END {
    if (failed) exit 1
    if (cells != 1 || count == 0 || depth != 0) {
      print "port_interface: expected one cell with pins, found " cells + 0 " cells, " count + 0 " pins" > "/dev/stderr"
      exit 1
    }
    print "cell " cell
    for (i = 1; i <= count; i++) {
      pin = order[i]
      direction = attribute[pin, "direction"]
      if (direction == "") { print "port_interface: no direction on " pin > "/dev/stderr"; exit 1 }
      range = ""
      if (kind[pin] == "bus") {
        type = attribute[pin, "bus_type"]
        if (!((type, "bit_from") in bits) || !((type, "bit_to") in bits)) {
          print "port_interface: bus " pin " has no range" > "/dev/stderr"
          exit 1
        }
        range = "[" bits[type, "bit_from"] ":" bits[type, "bit_to"] "]"
      }
      print direction " " pin range
    }
  }
' "${libs[0]}" > "$work/pins"
{ head -n 1 "$work/pins"; tail -n +2 "$work/pins" | LC_ALL=C sort -k 2; } > "$work/ports.txt"
update ports.txt "${libs[0]}"

# Outline, pins and obstructions
sha1sum < "$lef" | cut -d' ' -f1 > "$work/lef.sha1"
update lef.sha1 "$lef"

# Timing
# The flow leaves the paths through a placed view's pins out of its repairs,
# so the kind of view counts with the Liberty.
for lib in "${libs[@]}"; do
  echo "$(sha1sum < "$lib" | cut -d' ' -f1) $(basename "$lib")"
done > "$work/liberty.sha1"
if grep -q 'placed, ideal clock' "$views/READY"; then
  echo "placed, ideal clock" >> "$work/liberty.sha1"
fi
update liberty.sha1 "$(ls -t "${libs[@]}" | head -n 1)"
