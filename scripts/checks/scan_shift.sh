#!/usr/bin/env bash
# Scan shift simulation of every chain in a placed or routed database
# Usage: scan_shift.sh DATABASE OUT_DIR [BLOCK_CHAINS...]
# A hardened block inside the database shifts as a pass-through of the chains
# that its own run traced (OUT_DIR of that run, chains.txt).
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
database=${1:-}
out=${2:-}
shift 2 2>/dev/null
block_chains="$*"

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

[ -n "$database" ] && [ -n "$out" ] || fail "usage: scan_shift.sh DATABASE OUT_DIR [BLOCK_CHAINS...]"
[ -f "$database" ] || fail "no database $database"
for file in $block_chains; do
  [ -f "$file" ] || fail "no block chain file $file"
done
for tool in openroad yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
rm -rf "$out"
mkdir -p "$out"

# Trace, netlist and testbench set-up
CHECK_DB=$database CHECK_OUT=$out BLOCK_CHAINS="$block_chains" \
  timeout 900 openroad -no_init -no_splash -exit "$root/scripts/checks/scan_chains.tcl" > "$out/trace.log" 2>&1
status=$?
grep -E '^(design|problem)' "$out/trace.log"
[ $status -eq 0 ] && grep -q '^wrote' "$out/trace.log" || fail "trace did not finish (exit $status), see $out/trace.log"
design=$(awk '$1 == "block" {print $2}' "$out/chains.txt")
chains=$(awk '$1 == "chain" && $8 > 0' "$out/chains.txt" | wc -l)
[ "$chains" -gt 0 ] || fail "$design has no scan chain"

# Cell models
"$root/scripts/checks/asap7_cells.sh" "$root/build/checks/cells" || fail "no cell models"

# Shift
iverilog -g2012 -s scan_shift_tb -I "$out" -o "$out/shift.vvp" \
  "$root/scripts/checks/scan_shift_tb.sv" "$out/$design.v" "$out/blocks.v" \
  "$root/build/checks/cells/asap7_cells.v" > "$out/compile.log" 2>&1 || {
  head -20 "$out/compile.log"
  fail "testbench did not compile, see $out/compile.log"
}
timeout 1800 vvp -n "$out/shift.vvp" > "$out/shift.log" 2>&1
status=$?
grep -E '^(chain|SHIFT)' "$out/shift.log"
[ $status -eq 0 ] || fail "simulation stopped (exit $status), see $out/shift.log"

# Verdict: trace problems fail the check even where every chain shifted
problems=$(grep -c '^problem' "$out/trace.log")
grep -q '^SHIFT PASS' "$out/shift.log" || fail "$design: chains do not shift as traced, see $out/shift.log"
[ "$problems" -eq 0 ] || fail "$design: $problems trace problems"
echo "SCAN PASS: $design, $chains chains shift as traced"
