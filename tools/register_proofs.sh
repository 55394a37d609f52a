#!/usr/bin/env bash
# ======================================================================
# register_proofs.sh
# Units against release 3.0 from reset, with eqcheck
# ======================================================================
# Usage: register_proofs.sh [--patch PATCH] BUILD_DIR UNIT:CLOCKS:RESETS ...
# CLOCKS and RESETS are lists parted by commas; each reset is low active. Environment (from
# flow.mk and tools.mk): CELL_LIB, MACRO_LIBS, TECH_LEF, CELL_LEF, MACRO_LEFS, SYNTH_DONT_USE,
# SYNTH_TOOL, THREADS.
set -euo pipefail

patch_file=""
if [ "${1:-}" = --patch ]; then
  patch_file=$(realpath "$2")
  shift 2
fi
if [ $# -lt 2 ]; then
  echo "usage: register_proofs.sh [--patch PATCH] BUILD_DIR UNIT:CLOCKS:RESETS ..."
  exit 1
fi
here=$(cd "$(dirname "$0")/.." && pwd)
for tool in "$SYNTH_TOOL" eqcheck git patch python3 timeout; do
  command -v "$tool" > /dev/null || { echo "register proofs: FAIL (no $tool)"; exit 1; }
done

release_30=16a87d8
reset_cycles=${PROOF_RESET_CYCLES:-4}
budget=${PROOF_BUDGET_S:-1800}

rm -rf "$1"
mkdir -p "$1"
build=$(realpath "$1")
shift
log=$build/register_proofs.log

json() {
  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print($1)" "$2"
}

# ----------------------------------------------------------------------
# Both releases' sources
# ----------------------------------------------------------------------

# Release 4.0 as a snapshot of the working tree, with the patch if one is given
mapfile -t files_40 < <(json '"\n".join(f for f in d["files"] if f != "rtl/" + d["top"] + ".sv")' "$here/design.json")
mkdir -p "$build/release_40"
(cd "$here" && cp --parents "${files_40[@]}" "$build/release_40/")
if [ -n "$patch_file" ]; then
  before=$(cd "$build/release_40" && cat "${files_40[@]}" | md5sum)
  patch -p1 -d "$build/release_40" < "$patch_file" > "$build/patch.log" \
    || { cat "$build/patch.log"; echo "register proofs: FAIL (patch $patch_file does not apply)"; exit 1; }
  if [ "$(cd "$build/release_40" && cat "${files_40[@]}" | md5sum)" = "$before" ]; then
    echo "register proofs: FAIL (patch $patch_file changes nothing)"
    exit 1
  fi
  echo "register proofs: release 4.0 with $(basename "$patch_file")" | tee "$log"
fi

mkdir -p "$build/release_30"
git -C "$here" archive "$release_30" design.json rtl | tar -x -C "$build/release_30"
mapfile -t files_30 < <(json '"\n".join(f for f in d["files"] if f != "rtl/" + d["top"] + ".sv")' "$build/release_30/design.json")

libs=($CELL_LIB $MACRO_LIBS)
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
liberty="[$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
quote_list() {
  printf "'%s', " "$@" | sed 's/, $//'
}

# ----------------------------------------------------------------------
# One job a unit
# ----------------------------------------------------------------------

# The golden is release 3.0's unit as written, the candidate release 4.0's unit synthesized alone by
# the flow's script. Registers are free and the macros are compared at their pins. Mode replace
# claims that every run of the candidate from the reset, from any power-up, is a run of the golden
# from the same reset and some power-up: a removed pin register without reset shows its power-up
# value at a macro pin until its first load, so the claim of mode reset, both sides from any
# power-up, does not hold for it.
failed=0
for spec in "$@"; do
  IFS=: read -r unit clock_list reset_list <<< "$spec"
  IFS=, read -r -a clocks <<< "$clock_list"
  IFS=, read -r -a resets <<< "$reset_list"
  work=$build/$unit
  mkdir -p "$work/in"
  start=$(date +%s)

  (cd "$build/release_30" && $SYNTH_TOOL ref --top "$unit" "${lib_flags[@]}" --findings "$work/in/findings.txt" \
    -o "$work/in/golden.v" "${files_30[@]}") > "$work/reference.log" 2>&1 \
    || { echo "$unit: FAIL (reference of release 3.0, log $work/reference.log)" | tee -a "$log"; failed=$((failed + 1)); continue; }

  # Both releases' units through the flow's synthesis script; release 3.0's only for its register count
  synthesized=1
  for release in 30 40; do
    eval "files=(\"\${files_${release}[@]}\")"
    (cd "$build/release_$release" && env DESIGN_TOP="$unit" FLOW_DIR="$work/synth_$release" \
      SYNTH_NETLIST="$work/synth_$release/$unit.v" SYNTH_WORD_NETLIST="$work/synth_$release/$unit.word.v" \
      SYNTH_LIBS="${libs[*]}" SYNTH_SDC="" SYNTH_KEEP_MODULES="$unit" RTL_INCLUDES="" RTL_FILES="${files[*]}" \
      SIGNOFF_DIR=/opt/signoff $SYNTH_TOOL "$here/tools/synth.tcl") > "$work/synth_$release.log" 2>&1 \
      || { echo "$unit: FAIL (synthesis of release ${release:0:1}.0, log $work/synth_$release.log)" | tee -a "$log"; synthesized=0; break; }
  done
  if [ "$synthesized" -eq 0 ]; then
    failed=$((failed + 1))
    continue
  fi
  cp "$work/synth_40/$unit.v" "$work/in/candidate.v"
  cp -r "$work/synth_40/synth_stages" "$work/in/stages"
  registers() {
    grep -oP '^Note: \[FLOW-040\] \d+ cells, \K\d+(?= of them registers)' "$1" || echo 0
  }
  counts="$(registers "$work/synth_30.log") $(registers "$work/synth_40.log")"

  reset_map=$(printf "%s: 0, " "${resets[@]}" | sed 's/, $//')
  control_rule=on
  if [ "${#clocks[@]}" -gt 1 ]; then
    control_rule=off
  fi
  cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/candidate.v', 'in/golden.v.boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: $liberty
coarse_cells: true
golden_x: free
mode: replace
reset: {$reset_map}
reset_cycles: $reset_cycles
clock: [$(quote_list "${clocks[@]}")]
control_rule: $control_rule
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $budget
report_json: 'report.json'
YAML

  # eqcheck refuses paths through links, so it runs in the real folder
  status=0
  (cd "$work" && timeout $((budget + 300)) eqcheck --config job.yaml > job.log 2>&1) || status=$?
  seconds=$(( $(date +%s) - start ))
  python3 - "$work/report.json" "$unit" "$status" "$seconds" $counts <<'PYTHON' | tee -a "$log" || failed=$((failed + 1))
import json, os, sys
path, unit, code, seconds = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
before, after = int(sys.argv[5]), int(sys.argv[6])
if not os.path.exists(path):
    print("%s: FAIL (exit %d, no report, %s s)" % (unit, code, seconds))
    sys.exit(1)
report = json.load(open(path))
if code == 0 and report["verdict"] == "EQUIVALENT":
    counted = report["counted"]
    print("%s: pass (%s s), %d outputs and %d macro pins compared, registers %d in release 3.0 and %d in 4.0 (%d fewer)"
          % (unit, seconds, counted["outputs_compared"], counted["box_pins_compared"], before, after, before - after))
    sys.exit(0)
print("%s: FAIL (exit %d, %s s), %s" % (unit, code, seconds, report.get("why") or report["verdict"]))
for difference in report.get("comparison", {}).get("differences", [])[:8]:
    print("%s: differs at %s" % (unit, difference.get("candidate") or difference))
sys.exit(1)
PYTHON
  tail -1 "$work/job.log" | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /  /' | cut -c1-400
done

if [ "$failed" -ne 0 ]; then
  echo "register proofs: FAIL ($failed of $# units)" | tee -a "$log"
  exit 1
fi
echo "register proofs: PASS ($# units)" | tee -a "$log"
