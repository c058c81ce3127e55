#!/usr/bin/env bash
# Flat timing across the hierarchy in both modes at SS and FF
# Usage: flat_timing.sh PARTITION TOP OUT_DIR
# PARTITION and TOP are each one of: a signoff out folder (layout/final.v and
# parasitics/*.spef), a flow's final netlist X.v with its SPEF beside it
# (spef/ss.spef and spef/ff.spef, or X.ss.spef and X.ff.spef), both timed with
# propagated clocks; or a placed database (netlist and placement estimates
# of the parasitics written here, ideal clocks unless FLAT_PROPAGATED=1).
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
kit=${KIT_DIR:-$root/build/kit/asap7}
port_source=${1:-}
top_source=${2:-}
out=${3:-}

fail() {
  echo "FLAT FAIL: $*"
  exit 1
}

[ -n "$port_source" ] && [ -n "$top_source" ] && [ -n "$out" ] || fail "usage: flat_timing.sh PARTITION TOP OUT_DIR"
for tool in openroad sta; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
mkdir -p "$out"

# Netlist and parasitics of one level: "netlist spef_ss spef_ff routed"
level_views() {
  local source=$1 level=$2
  if [ -d "$source" ]; then
    local netlist=$source/layout/final.v
    [ -f "$netlist" ] || return 1
    local slow fast
    slow=$(ls "$source"/parasitics/*.spef 2>/dev/null | grep -i -E 'ss|slow|max' | head -1)
    fast=$(ls "$source"/parasitics/*.spef 2>/dev/null | grep -i -E 'ff|fast|min' | head -1)
    [ -n "$slow" ] && [ -n "$fast" ] || return 1
    echo "$netlist $slow $fast 1"
  elif [[ "$source" == *.v ]]; then
    [ -f "$source" ] || return 1
    local corner found=()
    for corner in ss ff; do
      if [ -f "$(dirname "$source")/spef/$corner.spef" ]; then
        found+=("$(dirname "$source")/spef/$corner.spef")
      elif [ -f "${source%.v}.$corner.spef" ]; then
        found+=("${source%.v}.$corner.spef")
      else
        return 1
      fi
    done
    echo "$source ${found[0]} ${found[1]} 1"
  elif [[ "$source" == *.odb ]] && [ -f "$source" ]; then
    # Placement estimates stand in for the parasitics until the level is routed
    cat > "$out/write_$level.tcl" <<EOF
foreach file [glob "$kit/lib/NLDM/asap7sc7p5t_*{LVT,RVT}_SS_nldm_2*.lib*"] { read_liberty \$file }
read_liberty "$kit/lib/NLDM/fakeregfile_128x64.lib"
read_db {$source}
source "$kit/setRC.tcl"
estimate_parasitics -placement -spef_file {$out/$level.spef}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [\$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [\$master getName]]} { lappend physical [\$master getName] }
  }
}
write_verilog -remove_cells \$physical {$out/$level.v}
EOF
    timeout 900 openroad -no_init -no_splash -exit "$out/write_$level.tcl" > "$out/write_$level.log" 2>&1 || return 1
    [ -s "$out/$level.v" ] && [ -s "$out/$level.spef" ] || return 1
    echo "$out/$level.v $out/$level.spef $out/$level.spef ${FLAT_PROPAGATED:-0}"
  else
    return 1
  fi
}

port_views=$(level_views "$port_source" coho_port) || fail "no netlist and parasitics from $port_source"
top_views=$(level_views "$top_source" coho_sch) || fail "no netlist and parasitics from $top_source"
read -r port_netlist port_ss port_ff port_routed <<< "$port_views"
read -r top_netlist top_ss top_ff top_routed <<< "$top_views"
[ "$port_routed" = "$top_routed" ] || fail "one level is routed and the other is not"

# One session for each mode and corner, FLAT_JOBS of them at a time (FLAT_RUNS
# may pick some, FLAT_FUNC_SDC and FLAT_SCAN_SDC may stand in for each mode's
# constraints).
# A session of the routed design takes about 20 minutes and 11 GB.
runs=${FLAT_RUNS:-func:ss func:ff scan_shift:ss scan_shift:ff}
jobs=${FLAT_JOBS:-1}
session() {
  local mode=$1 corner=$2
  local sdc=${FLAT_FUNC_SDC:-$root/flow/sdc/coho_sch.sdc}
  [ $mode = scan_shift ] && sdc=${FLAT_SCAN_SDC:-$root/flow/sdc/coho_sch_scan.sdc}
  local top_spef port_spef
  top_spef=$([ $corner = ss ] && echo "$top_ss" || echo "$top_ff")
  port_spef=$([ $corner = ss ] && echo "$port_ss" || echo "$port_ff")
  KIT_DIR=$kit FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_SDC=$sdc \
    FLAT_TOP_NETLIST=$top_netlist FLAT_PORT_NETLIST=$port_netlist \
    FLAT_TOP_SPEF=$top_spef FLAT_PORT_SPEF=$port_spef FLAT_PROPAGATED=$top_routed \
    FLAT_REPORT=$out/${mode}_$corner.rpt \
    timeout 3600 sta -no_init -no_splash -exit "$root/scripts/checks/flat_timing.tcl" > "$out/${mode}_$corner.log" 2>&1
  echo $? > "$out/${mode}_$corner.status"
}
for run in $runs; do
  rm -f "$out/${run%:*}_${run#*:}.status"
  while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  session "${run%:*}" "${run#*:}" &
done
wait

# Setup is judged at SS, hold at both corners
failed=0
for run in $runs; do
  mode=${run%:*}
  corner=${run#*:}
  log=$out/${mode}_$corner.log
  status=$(cat "$out/${mode}_$corner.status" 2>/dev/null || echo none)
  line=$(grep '^FLAT ' "$log" | tail -1)
  if [ "$status" != 0 ] || [ -z "$line" ] || [[ "$line" == "FLAT FAIL"* ]]; then
    echo "FAIL $mode $corner: did not finish (exit $status), see $log"
    grep -E '^(FLAT FAIL|Error)' "$log" | head -5
    failed=$((failed + 1))
    continue
  fi
  read -r _ _ _ _ _ setup_wns _ setup_tns _ _ hold_wns _ hold_tns _ <<< "$line"
  for figure in "$setup_wns" "$setup_tns" "$hold_wns" "$hold_tns"; do
    [[ "$figure" =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || fail "unparsed result line: $line"
  done
  verdict=PASS
  if [ $corner = ss ] && awk -v slack="$setup_wns" 'BEGIN { exit !(slack < 0) }'; then
    verdict=FAIL
  fi
  if awk -v slack="$hold_wns" 'BEGIN { exit !(slack < 0) }'; then
    verdict=FAIL
  fi
  echo "$verdict ${line#FLAT }"
  [ $verdict = PASS ] || failed=$((failed + 1))
done

case "$port_source $top_source" in
  *.odb*) echo "note: databases before routing, parasitics from placement estimates" ;;
esac
[ "$top_routed" = 1 ] || echo "note: ideal clocks"
[ $failed -eq 0 ] || fail "$failed of $(echo $runs | wc -w) mode and corner runs"
echo "FLAT PASS"
