#!/usr/bin/env bash
# ======================================================================
# hand_mutants.sh
# Hand-made mutants of the bist_ignored flag, run by the bench
# ======================================================================

# Usage: hand_mutants.sh BUILD_DIR [MUTANT.patch ...]
# Each mutant is applied to regs.sv after rtl.patch; the bench, after
# tb.patch, runs RUNS on it, then the register block's unit bench, after
# unit.patch. A mutant is caught when a run ends without BENCH PASS or the
# unit bench counts a failure. The unmutated copy runs first and must pass
# every run.
set -euo pipefail

build=$1
shift
here=$(cd "$(dirname "$0")/../.." && pwd)
eco=$here/eco/bist_status
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
runs=${RUNS:-bist_status registers bist ignored assertion resets}
jobs=${JOBS:-4}
if [ $# -gt 0 ]; then
  mutants=("$@")
else
  mutants=("$eco"/mutants/*.patch)
fi

mkdir -p "$build"
build=$(realpath "$build")

# ----------------------------------------------------------------------
# Sources of release 2.1
# ----------------------------------------------------------------------

source_tree=$build/source
rm -rf "$source_tree"
mkdir -p "$source_tree/tests"
cp -r "$here/rtl" "$here/tb" "$source_tree/"
cp -r "$here/tests/unit" "$source_tree/tests/"
patch -s -p1 -d "$source_tree" < "$eco/rtl.patch"
patch -s -p1 -d "$source_tree" < "$eco/tb.patch"
patch -s -p1 -d "$source_tree" < "$eco/unit.patch"
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$here/design.json")

# ----------------------------------------------------------------------
# Build and run one copy
# ----------------------------------------------------------------------

# Prints the first run that fails, or nothing
judge() {
  local name=$1 patch_file=${2:-}
  local tree=$build/$name
  rm -rf "$tree"
  mkdir -p "$tree"
  cp -r "$source_tree/rtl" "$source_tree/tests" "$tree/"
  if [ -n "$patch_file" ]; then
    patch -s -p1 -d "$tree" < "$patch_file"
  fi
  {
    echo "-DFUNCTIONAL"
    for file in "${rtl[@]}"; do
      echo "$tree/$file"
    done
    echo "$here/tests/bist_fault/clock_mux_cell_model.sv"
    for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
                 RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
      echo "$models/$macro.v"
    done
    echo "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "$here/tests/unit/clock_gate_cell_model.sv"
    echo "$source_tree/tb/dewarp_tb.sv"
  } > "$tree/files.f"

  # Optimization off: the build takes most of the time, the runs a few seconds
  if ! verilator --binary --timing -j "$jobs" --threads 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
         --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
         --top-module dewarp_tb --Mdir "$tree/obj" -o bench -f "$tree/files.f" > "$tree/build.log" 2>&1; then
    echo "build"
    return
  fi
  for run in $runs; do
    if ! (cd "$here" && timeout 300 "$tree/obj/bench" +test="$run" +period_ns=8.333) > "$tree/$run.log" 2>&1 \
       || ! grep -qx "BENCH PASS" "$tree/$run.log" || grep -q "BENCH FAIL\|%Error" "$tree/$run.log"; then
      echo "$run"
      return
    fi
  done
  if ! (cd "$tree" && "$here/scripts/run_unit.sh" ctl "$tree/unit_ctl") > "$tree/unit_ctl.log" 2>&1; then
    echo "unit ctl"
  fi
}

# ----------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------

failed=$(judge unmutated)
if [ -n "$failed" ]; then
  echo "hand-mutants: FAIL (the unmutated copy fails $failed, logs in $build/unmutated)"
  exit 1
fi

survivors=0
printf '%-28s  %-48s  %s\n' "Mutant" "Change" "Caught by"
for patch_file in "${mutants[@]}"; do
  name=$(basename "$patch_file" .patch)
  failed=$(judge "$name" "$patch_file")
  if [ -z "$failed" ]; then
    failed="survived"
    survivors=$((survivors + 1))
  fi
  printf '%-28s  %-48s  %s\n' "$name" "$(head -n 1 "$patch_file")" "$failed"
done
if [ "$survivors" -ne 0 ]; then
  echo "hand-mutants: FAIL ($survivors of ${#mutants[@]} survived)"
  exit 1
fi
echo "hand-mutants: PASS (${#mutants[@]} of ${#mutants[@]} caught)"
