#!/usr/bin/env bash
# Four-state reset check of the top and the partition RTL in Icarus
# Usage: xprop.sh OUT_DIR [SOURCE_ROOT]
# SOURCE_ROOT holds rtl/ and model/ (default: the checkout); the file list is designs/coho_sch.json's.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-}
sources=${2:-$root}

fail() {
  echo "XPROP FAIL: $*"
  exit 1
}

[ -n "$out" ] || fail "usage: xprop.sh OUT_DIR [SOURCE_ROOT]"
for tool in yosys iverilog vvp tclsh; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
rm -rf "$out"
mkdir -p "$out"

# RTL files of the top, which holds the partition's
files=$(tclsh <<EOF
package require json
set handle [open {$root/designs/coho_sch.json}]
set design [json::json2dict [read \$handle]]
close \$handle
foreach file [dict get \$design files] {
  puts "$sources/\$file"
}
EOF
) || fail "cannot read designs/coho_sch.json"
files="$(echo $files) $sources/model/fakeregfile_128x64.sv"
for file in $files; do
  [ -f "$file" ] || fail "no $file"
done
"$root/scripts/checks/asap7_cells.sh" "$root/build/checks/cells" || fail "no cell models"

# Icarus can't elaborate some of the RTL's packed-struct assignments, so Yosys
# writes each level as plain Verilog first. Processes stay processes (no proc),
# so an unknown if or case condition takes the same branch as in the RTL.
for top in coho_sch coho_port; do
  timeout 600 yosys -q -l "$out/convert_$top.log" -p "read_verilog -lib $root/build/checks/cells/asap7_cells.v; \
    read_slang $files --top $top --keep-hierarchy --no-proc; hierarchy -check; \
    simplemap t:\$bwmux; write_verilog -noattr $out/$top.v" > /dev/null 2>&1 &
done
wait
for top in coho_sch coho_port; do
  [ -s "$out/$top.v" ] || { tail -5 "$out/convert_$top.log"; fail "Yosys did not write $top, see $out/convert_$top.log"; }
done

# Simulation, at most a minute
iverilog -g2012 -s xprop_tb -o "$out/xprop.vvp" "$root/scripts/checks/xprop_tb.sv" \
  "$out/coho_sch.v" "$out/coho_port.v" "$root/build/checks/cells/asap7_cells.v" > "$out/compile.log" 2>&1 || {
  grep -v 'sorry: constant selects' "$out/compile.log" | head -20
  fail "testbench did not compile, see $out/compile.log"
}
timeout 60 vvp -n "$out/xprop.vvp" > "$out/xprop.log" 2>&1
status=$?
grep -E '^(unknown|start|XPROP)' "$out/xprop.log"
[ $status -eq 0 ] || fail "simulation stopped (exit $status), see $out/xprop.log"
grep -q '^XPROP PASS' "$out/xprop.log"
