#!/usr/bin/env bash
# Fails when a netlist, LEF, Liberty, DEF or odb references the withdrawn macro
set -uo pipefail

withdrawn=fakeram_256x128

if [ $# -eq 0 ]; then
  echo "usage: check_withdrawn.sh FILE..." >&2
  exit 2
fi

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

failed=0
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "FAIL $file: missing"
    failed=1
    continue
  fi

  case "$file" in
    *.odb)
      # A database is judged by its DEF and by the masters loaded into it
      def="$scratch/$(basename "$file" .odb).def"
      cat > "$scratch/dump.tcl" <<EOF
read_db {$file}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[string match {*$withdrawn*} [\$master getName]]} { puts "master [\$master getName] in [\$lib getName]" }
  }
}
write_def {$def}
EOF
      if ! openroad -no_init -no_splash -exit "$scratch/dump.tcl" > "$scratch/dump.log" 2>&1 || [ ! -s "$def" ]; then
        echo "FAIL $file: could not be written out as DEF"
        tail -5 "$scratch/dump.log"
        failed=1
        continue
      fi
      hits=$( (grep '^master ' "$scratch/dump.log"; grep -n -F "$withdrawn" "$def") | head -5)
      ;;
    *.gz)
      hits=$(zcat "$file" | grep -n -F "$withdrawn" | head -5)
      ;;
    *)
      hits=$(grep -n -F "$withdrawn" "$file" | head -5)
      ;;
  esac

  if [ -n "$hits" ]; then
    echo "FAIL $file: references $withdrawn"
    echo "$hits" | sed 's/^/  /'
    failed=1
  else
    echo "ok   $file"
  fi
done

exit $failed
