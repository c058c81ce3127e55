#!/usr/bin/env bash
# Ring reset split at the register bus's flops, in Verilator on the top RTL
# Usage: reset_split.sh OUT_DIR [SOURCE_ROOT] [VERILATOR_OPTION...]
# SOURCE_ROOT holds rtl/ and model/ (default: the checkout); the file list is designs/coho_sch.json's.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-}
sources=${2:-$root}
[ $# -gt 0 ] && shift
[ $# -gt 0 ] && shift

fail() {
  echo "SPLIT FAIL: $*"
  exit 1
}

[ -n "$out" ] || fail "usage: reset_split.sh OUT_DIR [SOURCE_ROOT] [VERILATOR_OPTION...]"
for tool in verilator python3; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
rm -rf "$out"
mkdir -p "$out"

files=$(python3 -c "import json, sys; print(' '.join('$sources/' + file for file in json.load(open(sys.argv[1]))['files']))" \
  "$root/designs/coho_sch.json") || fail "cannot read designs/coho_sch.json"
files="$files $sources/model/fakeregfile_128x64.sv"
for file in $files; do
  [ -f "$file" ] || fail "no $file"
done
"$root/scripts/checks/asap7_cells.sh" "$root/build/checks/cells" > /dev/null || fail "no cell models"

# The bench forces an enum-typed state register with a plain vector
timeout 1200 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ENUMVALUE "$@" \
  --top-module reset_split_tb -Mdir "$out/obj" "$root/scripts/checks/reset_split_tb.sv" $files \
  "$root/build/checks/cells/asap7_cells.v" > "$out/build.log" 2>&1 || {
  grep -m 10 '%Error' "$out/build.log"
  fail "bench did not build, see $out/build.log"
}

timeout 120 "$out/obj/Vreset_split_tb" > "$out/run.log" 2>&1
status=$?
grep -E '^(round|SPLIT)' "$out/run.log"
[ $status -eq 0 ] || fail "simulation stopped (exit $status), see $out/run.log"
grep -q '^SPLIT PASS' "$out/run.log"
