#!/usr/bin/env bash
# Targets of the specification that signoff does not measure, on both levels
# Usage: targets.sh PARTITION_DB TOP_DB OUT_DIR [PARTITION_SIGNOFF_DIR TOP_SIGNOFF_DIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
port_db=${1:-}
top_db=${2:-}
out=${3:-}
port_signoff=${4:-$root/build/signoff/release_coho_port}
top_signoff=${5:-$root/build/signoff/release_coho_sch}
kit=${KIT_DIR:-$root/build/kit/asap7}

if [ -z "$port_db" ] || [ -z "$top_db" ] || [ -z "$out" ]; then
  echo "TARGETS FAIL: usage: targets.sh PARTITION_DB TOP_DB OUT_DIR [PARTITION_SIGNOFF_DIR TOP_SIGNOFF_DIR]"
  exit 1
fi
mkdir -p "$out"
failed=()

# One step: its own lines, and its name in the list of failures unless it passed
step() {
  local name=$1
  shift
  echo "=== $name"
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|note|CHECK|TARGETS|IR|design|problem|check_floorplan|MISSES|listed miss|  )' "$out/$name.log" | grep -v '^  *$'
  if [ $status -ne 0 ]; then
    failed+=("$name")
  fi
  return $status
}

openroad_run() {
  timeout 1200 openroad -no_init -no_splash -exit "$@"
}

# Chains of each level, the top's through the partition's
trace() {
  CHECK_DB=$1 CHECK_OUT=$2 BLOCK_CHAINS=${3:-} openroad_run "$root/scripts/checks/scan_chains.tcl"
}
step trace_coho_port trace "$port_db" "$out/coho_port"
step trace_coho_sch trace "$top_db" "$out/coho_sch" "$out/coho_port/chains.txt"

# Vt mix and chains of each level
level() {
  CHECK_DB=$1 CHECK_CHAINS=$2 openroad_run "$root/scripts/checks/targets.tcl"
}
step targets_coho_port level "$port_db" "$out/coho_port/chains.txt"
step targets_coho_sch level "$top_db" "$out/coho_sch/chains.txt"

# Vt mix of the whole design: the top's cells and those of every partition copy
whole_slvt() {
  awk '
    $1 == "count" && $3 == "cells" { cells[$2] = $4; slvt[$2] = $6 }
    $1 == "count" && $3 == "block" && $4 == "coho_port" { copies = $5 }
    END {
      if (!("coho_port" in cells) || !("coho_sch" in cells) || copies == 0) {
        print "FAIL slvt_whole       no cell counts for both levels"
        exit 1
      }
      total = cells["coho_sch"] + copies * cells["coho_port"]
      share = 100.0 * (slvt["coho_sch"] + copies * slvt["coho_port"]) / total
      printf "%s slvt_whole       top and %d partitions: %d cells, %.1f%% SLVT, at most 25%%\n", share <= 25.0 ? "PASS" : "FAIL", copies, total, share
      exit share <= 25.0 ? 0 : 1
    }' "$out/targets_coho_port.log" "$out/targets_coho_sch.log"
}
step slvt_whole whole_slvt

# Floorplan targets: partition utilization, top channels, south pin order
# The partition's findings must be exactly its listed misses
floorplan_port() {
  CHECK_DB="$port_db" timeout 1200 openroad -no_init -no_splash -exit "$root/scripts/check_floorplan.tcl" \
    > "$out/check_floorplan_coho_port.log" 2>&1
  cat "$out/check_floorplan_coho_port.log"
  "$root/scripts/checks/listed_misses.sh" "$out/check_floorplan_coho_port.log" "$root/flow/coho_port/listed_misses.txt"
}
step floorplan_coho_port floorplan_port
step floorplan_coho_sch env CHECK_DB="$top_db" COHO_ROOT="$root" timeout 1200 openroad -no_init -no_splash -exit "$root/scripts/check_floorplan_top.tcl"

# Clock arrival at the port registers of each level, one corner a session, from
# the release runs' final netlists and parasitics
port_clocks() {
  local level=$1 corner=$2 source tag view=""
  tag=$(echo "$corner" | tr a-z A-Z)
  source=$([ "$level" = coho_port ] && echo "$port_signoff" || echo "$top_signoff")
  [ "$level" = coho_sch ] && view=$root/build/coho_port/abstract/coho_port_$tag.lib
  KIT_DIR=$kit PC_LEVEL=$level PC_CORNER=$corner PC_NETLIST=$source/layout/final.v \
    PC_SPEF=$source/parasitics/$tag.spef PC_SDC=$root/flow/sdc/$level.sdc PC_VIEW=$view \
    timeout 1200 sta -no_init -no_splash -exit "$root/scripts/checks/port_clocks.tcl"
}
for level in coho_port coho_sch; do
  for corner in ss ff tt; do
    step port_clocks_${level}_$corner port_clocks $level $corner
  done
done

# Static IR drop of both levels together
step ir_total tclsh "$root/scripts/checks/ir_total.tcl" "$port_signoff/report.json" "$top_signoff/report.json"

# The withdrawn macro: netlists, LEF set and floorplans of both levels
withdrawn_files=(
  "$out/coho_port/coho_port.v" "$out/coho_sch/coho_sch.v"
  "$root/build/coho_port/orfs/results/asap7/coho_port/base/1_2_yosys.v"
  "$root/build/coho_sch/orfs/results/asap7/coho_sch/base/1_2_yosys.v"
  "$kit"/lef/*.lef "$root/build/coho_port/abstract/coho_port.lef"
  "$port_db" "$top_db" "$root/build/coho_port/2_floorplan.odb" "$root/build/coho_sch/2_floorplan.odb"
)
# Final views, where the flows or the release run have written them
for file in "$port_signoff/layout/final.v" "$top_signoff/layout/final.v" \
    "$root/build/coho_port/final/coho_port.v" "$root/build/coho_port/final/coho_port.def" \
    "$root/build/coho_sch/8_final.v" "$root/build/coho_sch/8_final.def"; do
  [ -f "$file" ] && withdrawn_files+=("$file")
done
step withdrawn "$root/scripts/check_withdrawn.sh" "${withdrawn_files[@]}"

if [ ${#failed[@]} -gt 0 ]; then
  echo "TARGETS FAIL: ${failed[*]}"
  exit 1
fi
echo "TARGETS PASS"
