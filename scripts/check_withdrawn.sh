#!/usr/bin/env bash
# Fails when a netlist, LEF, Liberty, DEF, odb or GDS references the withdrawn macro
# Usage: check_withdrawn.sh FILE_OR_FOLDER...
set -uo pipefail

withdrawn=fakeram_256x128

if [ $# -eq 0 ]; then
  echo "usage: check_withdrawn.sh FILE_OR_FOLDER..." >&2
  exit 2
fi
command -v openroad > /dev/null || { echo "WITHDRAWN FAIL: openroad is not on PATH"; exit 1; }

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# Text search
# grep gives 0 on a match, 1 on none and 2 on an error, and an error must fail.
search() {
  local status
  if [[ "$1" == *.gz ]]; then
    zcat "$1" > "$scratch/unzipped" || return 2
    set -- "$scratch/unzipped"
  fi
  if [[ "$1" == *.gds ]]; then
    grep -a -m 5 -o -b -F "$withdrawn" "$1" > "$scratch/found"
  else
    grep -a -m 5 -n -F "$withdrawn" "$1" > "$scratch/found"
  fi
  status=$?
  cut -c1-160 "$scratch/found" > "$scratch/hits"
  return $status
}

# A database is judged by its DEF and by the masters loaded into it
search_database() {
  local def="$scratch/database.def"
  rm -f "$def"
  cat > "$scratch/dump.tcl" <<EOF
read_db {$1}
set masters 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    incr masters
    if {[string match {*$withdrawn*} [\$master getName]]} { puts "master [\$master getName] in [\$lib getName]" }
  }
}
puts "masters \$masters"
write_def {$def}
EOF
  if ! timeout 1200 openroad -no_init -no_splash -exit "$scratch/dump.tcl" > "$scratch/dump.log" 2>&1 \
      || ! grep -q '^masters [1-9]' "$scratch/dump.log" || ! grep -q '^END DESIGN' "$def"; then
    tail -5 "$scratch/dump.log" | sed 's/^/  /'
    return 2
  fi
  grep '^master ' "$scratch/dump.log" > "$scratch/masters"
  search "$def"
  local status=$?
  cat "$scratch/masters" "$scratch/hits" > "$scratch/both"
  mv "$scratch/both" "$scratch/hits"
  [ $status -le 1 ] || return 2
  [ -s "$scratch/hits" ] && return 0
  return 1
}

# One file: ok, or FAIL with the reason
check_file() {
  local file=$1 status
  if [ ! -f "$file" ]; then
    echo "FAIL $file: missing"
    return 1
  fi
  if [ ! -s "$file" ]; then
    echo "FAIL $file: empty"
    return 1
  fi
  case "$(basename "$file")" in
    *"$withdrawn"*)
      echo "FAIL $file: named after $withdrawn"
      return 1
      ;;
  esac
  if [[ "$file" == *.odb ]]; then
    search_database "$file"
  else
    search "$file"
  fi
  status=$?
  case $status in
    0)
      echo "FAIL $file: references $withdrawn"
      sed 's/^/  /' "$scratch/hits"
      return 1
      ;;
    1)
      echo "ok   $file"
      return 0
      ;;
    *)
      echo "FAIL $file: could not be read"
      return 1
      ;;
  esac
}

checked=0
failed=0
for item in "$@"; do
  if [ -d "$item" ]; then
    # A folder, such as the kit copy: every file in it, one line for the folder
    mapfile -t files < <(find -L "$item" -type f | sort)
    if [ ${#files[@]} -eq 0 ]; then
      echo "FAIL $item: no files"
      failed=$((failed + 1))
      continue
    fi
    bad=0
    for file in "${files[@]}"; do
      check_file "$file" > "$scratch/line" || { cat "$scratch/line"; bad=$((bad + 1)); }
    done
    checked=$((checked + ${#files[@]}))
    failed=$((failed + bad))
    [ $bad -eq 0 ] && echo "ok   $item: ${#files[@]} files"
  else
    checked=$((checked + 1))
    check_file "$item" || failed=$((failed + 1))
  fi
done

if [ $failed -gt 0 ]; then
  echo "WITHDRAWN FAIL: $failed of $checked files"
  exit 1
fi
echo "WITHDRAWN PASS: $checked files, none references $withdrawn"
