#!/usr/bin/env bash
# Hand-off set of the partition and the top from the databases that sign-off judged
# Run by make handoff, which passes every input path in the environment.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)

fail() {
  echo "HANDOFF FAIL: $*"
  exit 1
}

for name in BUILD HANDOFF_DIR BUILD_COMMIT HANDOFF_CORES KIT_DIR PORT_DB PORT_GDS PORT_FINAL PORT_ABSTRACT \
    TOP_DB TOP_GDS TOP_BUILD RELEASE_PORT RELEASE_TOP FLAT_DIR; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
for tool in openroad tclsh python3 sha256sum git; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done

# The build's commit must be one of ours, and the scripts' commit is ours now
build_commit=$(git -C "$root" rev-parse --short "$BUILD_COMMIT^{commit}" 2>/dev/null) \
  || fail "BUILD_COMMIT $BUILD_COMMIT is not a commit of this repository"
script_commit=$(git -C "$root" rev-parse --short HEAD)
if [ -n "$(git -C "$root" status --porcelain -- scripts/handoff flow/handoff.mk flow/coho_sch/port_views.tcl flow/common/setup.tcl)" ]; then
  script_commit="$script_commit+"
fi

# Inputs
# Every one must be there. A missing or empty input fails the hand-off.
declare -A level_db=([coho_port]=$PORT_DB [coho_sch]=$TOP_DB)
declare -A level_gds=([coho_port]=$PORT_GDS [coho_sch]=$TOP_GDS)
declare -A release=([coho_port]=$RELEASE_PORT [coho_sch]=$RELEASE_TOP)
declare -A mode_sdc=(
  [coho_port:func]=$PORT_FINAL/coho_port_func.sdc [coho_port:scan_shift]=$PORT_FINAL/coho_port_scan_shift.sdc
  [coho_sch:func]=$TOP_BUILD/8_final.func.sdc [coho_sch:scan_shift]=$TOP_BUILD/8_final.scan_shift.sdc)
corners="SS FF TT"
modes="func scan_shift"
timing_reports="SS/setup SS/hold FF/hold"

inputs=("${level_db[@]}" "${level_gds[@]}" "${mode_sdc[@]}" "$PORT_ABSTRACT/READY" "$PORT_ABSTRACT/coho_port.lef")
for level in coho_port coho_sch; do
  inputs+=("${release[$level]}/report.json" "${release[$level]}/ir/VDD.log" "${release[$level]}/ir/VSS.log")
  for corner in $corners; do
    inputs+=("${release[$level]}/parasitics/$corner.spef")
  done
  for mode in $modes; do
    for report in $timing_reports; do
      inputs+=("${release[$level]}/timing/$mode/$report.rpt")
    done
  done
done
for corner in $corners; do
  inputs+=("$PORT_ABSTRACT/coho_port_$corner.lib")
done
for mode in $modes; do
  for corner in ss ff; do
    inputs+=("$FLAT_DIR/${mode}_$corner.rpt" "$FLAT_DIR/${mode}_$corner.log" "$FLAT_DIR/${mode}_$corner.status")
  done
done
missing=0
for file in "${inputs[@]}"; do
  if [ ! -s "$file" ]; then
    echo "missing: $file"
    missing=$((missing + 1))
  fi
done
[ $missing -eq 0 ] || fail "$missing of ${#inputs[@]} inputs missing or empty"

# Each report must hold what it is named for
for level in coho_port coho_sch; do
  for corner in VDD VSS; do
    grep -q '^Worstcase IR drop' "${release[$level]}/ir/$corner.log" || fail "no IR figure in ${release[$level]}/ir/$corner.log"
  done
  for mode in $modes; do
    for report in $timing_reports; do
      grep -q 'slack' "${release[$level]}/timing/$mode/$report.rpt" || fail "no path in ${release[$level]}/timing/$mode/$report.rpt"
    done
  done
done
for mode in $modes; do
  for corner in ss ff; do
    [ "$(cat "$FLAT_DIR/${mode}_$corner.status")" = 0 ] && grep -q "^FLAT $mode $corner setup WNS" "$FLAT_DIR/${mode}_$corner.log" \
      || fail "flat timing $mode $corner did not finish (see $FLAT_DIR/${mode}_$corner.log)"
  done
done

# The sign-off runs judged exactly these databases and views, made from the build's commit
# report.json keeps the SHA-256 of every input by its path in the checkout.
python3 - "$BUILD" "$root" "$build_commit" "${release[coho_port]}/report.json" "${release[coho_sch]}/report.json" <<'EOF' || fail "the sign-off runs do not match this build"
import hashlib, json, os, subprocess, sys
build, root, commit, *reports = sys.argv[1:]
faults = 0
for report in reports:
    data = json.load(open(report))
    checked = 0
    for key, recorded in sorted(data["inputs"].items()):
        if key.startswith("build/"):
            path = os.path.join(build, key[len("build/"):])
            if not os.path.exists(path):
                print(f"missing: {path}, an input of {report}")
                faults += 1
                continue
            digest = hashlib.sha256()
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 24), b""):
                    digest.update(block)
            actual = digest.hexdigest()
        else:
            shown = subprocess.run(["git", "-C", root, "show", f"{commit}:{key}"], capture_output=True)
            if shown.returncode != 0:
                print(f"{key} is not in commit {commit}")
                faults += 1
                continue
            actual = hashlib.sha256(shown.stdout).hexdigest()
        checked += 1
        if actual != recorded:
            print(f"{key} differs from the file that {report} judged")
            faults += 1
    print(f"inputs: {checked} of {data['name']}'s sign-off inputs match ({data['verdict']})")
sys.exit(1 if faults else 0)
EOF

# Staging folder, moved into place only when complete
staging=$HANDOFF_DIR.partial
logs=$HANDOFF_DIR.logs
rm -rf "$staging" "$logs"
mkdir -p "$staging/coho_port/timing" "$staging/coho_port/ir" "$staging/coho_sch/timing" "$staging/coho_sch/ir" "$staging/flat" "$logs" \
  || fail "cannot write $staging"
manifest_rows=$logs/manifest.tsv
: > "$manifest_rows"

# One row of the manifest: file, source, run, commit
declare -A verdict
for level in coho_port coho_sch; do
  verdict[$level]=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['verdict'])" "${release[$level]}/report.json") \
    || fail "no verdict in ${release[$level]}/report.json"
done
source_of() {
  case "$1" in
    "$BUILD"/*) echo "build/${1#"$BUILD"/}" ;;
    "$root"/*) echo "${1#"$root"/}" ;;
    *) echo "$1" ;;
  esac
}
add() {
  local file=$1 source=$2 run=$3 commit=$4
  [ -s "$staging/$file" ] || fail "$file was not written"
  printf '%s\t%s\t%s\t%s\n' "$file" "$(source_of "$source")" "$run" "$commit" >> "$manifest_rows"
}
take() {
  local source=$1 file=$2 run=$3
  cp "$source" "$staging/$file" || fail "cannot copy $source"
  add "$file" "$source" "$run" "$build_commit"
}

# Layout, constraints and parasitics of each level
for level in coho_port coho_sch; do
  run_flow=$([ $level = coho_port ] && echo "make port-final" || echo "make top-final")
  run_signoff="signoff ${release[$level]##*/} (SIGNOFF ${verdict[$level]})"
  take "${level_gds[$level]}" "$level/$level.gds" "$run_flow"
  for mode in $modes; do
    take "${mode_sdc[$level:$mode]}" "$level/${level}_$mode.sdc" "$run_flow"
  done
  for corner in $corners; do
    take "${release[$level]}/parasitics/$corner.spef" "$level/${level}_$corner.spef" "$run_signoff"
  done
  for mode in $modes; do
    for report in $timing_reports; do
      take "${release[$level]}/timing/$mode/$report.rpt" "$level/timing/${mode}_${report%/*}_${report#*/}.rpt" "$run_signoff"
    done
  done
  for net in VDD VSS; do
    take "${release[$level]}/ir/$net.log" "$level/ir/${level}_$net.rpt" "$run_signoff"
  done
done

# Partition abstract
take "$PORT_ABSTRACT/coho_port.lef" coho_port/coho_port.lef "make port-final (abstract)"
for corner in $corners; do
  take "$PORT_ABSTRACT/coho_port_$corner.lib" "coho_port/coho_port_$corner.lib" "make port-final (abstract)"
done

# Flat timing across the hierarchy
for mode in $modes; do
  for corner in ss ff; do
    tag=$(echo $corner | tr a-z A-Z)
    take "$FLAT_DIR/${mode}_$corner.rpt" "flat/${mode}_$tag.rpt" "make check-flat"
  done
done

# Final netlists, with and without the physical cells
for level in coho_port coho_sch; do
  HANDOFF_DB=${level_db[$level]} HANDOFF_NETLIST=$staging/$level/$level.v HANDOFF_PHYSICAL_NETLIST=$staging/$level/$level.pg.v \
    timeout 1800 openroad -no_init -no_splash -exit "$root/scripts/handoff/netlists.tcl" > "$logs/netlists_$level.log" 2>&1 \
    || { tail -5 "$logs/netlists_$level.log"; fail "netlists of $level"; }
  grep '^netlists:' "$logs/netlists_$level.log" | sed "s/^/$level /"
  add "$level/$level.v" "${level_db[$level]}" "make handoff (write_verilog)" "$script_commit"
  add "$level/$level.pg.v" "${level_db[$level]}" "make handoff (write_verilog -include_pwr_gnd)" "$script_commit"
done

# Top LEF and Liberty, one corner a session
# The views are written without the input drivers, whose delay write_timing_model
# would fold into every arc, from the functional constraints of the build's commit.
git -C "$root" show "$build_commit:flow/sdc/coho_sch.sdc" > "$logs/coho_sch.sdc" || fail "no flow/sdc/coho_sch.sdc in $build_commit"
sed '/^set_driving_cell /d' "$logs/coho_sch.sdc" > "$logs/coho_sch_view.sdc"
[ $(( $(wc -l < "$logs/coho_sch.sdc") - $(wc -l < "$logs/coho_sch_view.sdc") )) -eq 1 ] \
  || fail "expected exactly one set_driving_cell in flow/sdc/coho_sch.sdc"
for corner in ss ff tt; do
  tag=$(echo $corner | tr a-z A-Z)
  COHO_ROOT=$root PLATFORM_DIR=$KIT_DIR NUM_CORES=$HANDOFF_CORES FLOW_CORNERS=$corner PORT_VIEW_DIR=$PORT_ABSTRACT \
    HANDOFF_DB=$TOP_DB HANDOFF_SPEF=${release[coho_sch]}/parasitics/$tag.spef HANDOFF_SDC=$logs/coho_sch_view.sdc \
    HANDOFF_VIEW_DIR=$staging/coho_sch \
    timeout 3600 openroad -no_init -no_splash -threads "$HANDOFF_CORES" -exit "$root/scripts/handoff/top_views.tcl" \
    > "$logs/top_view_$corner.log" 2>&1 || { grep -E 'Error|FAIL' "$logs/top_view_$corner.log" | head -5; fail "top view at $tag"; }
  grep '^top view' "$logs/top_view_$corner.log"
  add "coho_sch/coho_sch_$tag.lib" "$TOP_DB" "make handoff (write_timing_model, $tag, ${release[coho_sch]##*/} parasitics)" "$script_commit"
done
add coho_sch/coho_sch.lef "$TOP_DB" "make handoff (write_abstract_lef)" "$script_commit"

# Pin order, held to the top's placed pins
# The order is taken from the build's commit, which placed the pins by it.
git -C "$root" show "$build_commit:doc/pin_order.csv" > "$staging/coho_sch/pin_order.csv" || fail "no doc/pin_order.csv in $build_commit"
add coho_sch/pin_order.csv "$root/doc/pin_order.csv" "doc/pin_order.csv at the build's commit" "$build_commit"
HANDOFF_DB=$TOP_DB HANDOFF_PIN_ORDER=$staging/coho_sch/pin_order.csv HANDOFF_PIN_TABLE=$staging/coho_sch/coho_sch_pins.csv \
  timeout 1200 openroad -no_init -no_splash -exit "$root/scripts/handoff/pin_check.tcl" > "$logs/pin_check.log" 2>&1
status=$?
grep -E '^(pins|FAIL|PIN ORDER)' "$logs/pin_check.log"
[ $status -eq 0 ] && grep -q '^PIN ORDER PASS' "$logs/pin_check.log" || fail "the placed pins do not follow the pin order"
cp "$logs/pin_check.log" "$staging/coho_sch/pin_check.rpt"
add coho_sch/coho_sch_pins.csv "$TOP_DB" "make handoff (pin check)" "$script_commit"
add coho_sch/pin_check.rpt "$TOP_DB" "make handoff (pin check)" "$script_commit"

# No file of the set may reference the withdrawn macro
"$root/scripts/check_withdrawn.sh" "$staging" > "$logs/withdrawn.log" 2>&1
status=$?
tail -1 "$logs/withdrawn.log"
[ $status -eq 0 ] || { cat "$logs/withdrawn.log"; fail "the hand-off set references the withdrawn macro"; }

# Manifest
# Every file in the folder must have its row.
(cd "$staging" && find . -type f | sed 's|^\./||' | sort) > "$logs/files.txt"
cut -f1 "$manifest_rows" | sort > "$logs/listed.txt"
if ! diff "$logs/files.txt" "$logs/listed.txt" > "$logs/unlisted.txt"; then
  cat "$logs/unlisted.txt"
  fail "files and manifest rows differ"
fi
{
  echo "Coho-SCH hand-off"
  echo
  echo "Written by make handoff at $script_commit on $(date -u +%Y-%m-%dT%H:%MZ), from the build of commit $build_commit."
  for level in coho_port coho_sch; do
    echo "$level: sign-off run ${release[$level]##*/} gave SIGNOFF ${verdict[$level]}."
  done
  if [ "${verdict[coho_port]}" != PASS ] || [ "${verdict[coho_sch]}" != PASS ]; then
    echo "The design is not signed off. These views come from the best routed databases."
  fi
  echo "Sources are named within the build folder (build/) or the checkout. A commit with + had"
  echo "uncommitted changes to the hand-off scripts."
  echo
  printf '%-40s %12s  %-16s  %-64s  %-8s  %s\n' file bytes sha256 source commit run
  while IFS=$'\t' read -r file source run commit; do
    printf '%-40s %12s  %-16s  %-64s  %-8s  %s\n' "$file" "$(stat -c %s "$staging/$file")" \
      "$(sha256sum "$staging/$file" | cut -c1-16)" "$source" "$commit" "$run"
  done < "$manifest_rows"
} > "$staging/MANIFEST.txt"

rm -rf "$HANDOFF_DIR"
mv "$staging" "$HANDOFF_DIR" || fail "cannot move $staging into place"
echo "HANDOFF PASS: $(wc -l < "$manifest_rows") files and MANIFEST.txt in $HANDOFF_DIR"
