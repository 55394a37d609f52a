#!/usr/bin/env bash
# ======================================================================
# bist_fault.sh
# Self-test run with a stuck cell in every tile macro
# ======================================================================

# Usage: bist_fault.sh BUILD_DIR [PATCH]
# Builds the top-level testbench with tests/bist_fault/macro_fault.sv, which
# binds a stuck-at-one cell into the tile macros' model, and runs +test=bist
# +macro_fault. The self-test must then fail macros 12 to 15 and pass the rest.
# A patch, applied to a copy of the RTL files that it names, shows the check failing.
set -euo pipefail

build=$1
patch_file=${2:-}
here=$(cd "$(dirname "$0")/.." && pwd)
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

rm -rf "$build"
mkdir -p "$build"
build=$(realpath "$build")

# RTL of the design, or with a patched copy of the files that the patch names
mapfile -t rtl < <("$here/scripts/rtl_files.sh" "$build" "$patch_file")
if [ "${#rtl[@]}" -eq 0 ]; then
  echo "bist-fault: no RTL files"
  exit 1
fi

# File list; the memories come from the kit's models, the two kit cells from own models
{
  echo "-DFUNCTIONAL"
  printf '%s\n' "${rtl[@]}"
  for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
               RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
    echo "$models/$macro.v"
  done
  echo "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$here/tests/unit/clock_gate_cell_model.sv"
  echo "$here/tests/bist_fault/clock_mux_cell_model.sv"
  echo "$here/tests/bist_fault/macro_fault.sv"
  echo "$here/tb/dewarp_tb.sv"
} > "$build/files.f"

verilator --binary --timing -j 4 --threads 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module dewarp_tb --Mdir "$build/obj" -o bench -f "$build/files.f" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; echo "bist-fault: FAIL (build, log $build/build.log)"; exit 1; }

# Run from the project's root, where the bench finds its cases
status=0
(cd "$here" && "$build/obj/bench" +test=bist +macro_fault +period_ns=8.333) > "$build/run.log" 2>&1 || status=$?
grep -E "ERROR|faulty tile macros" "$build/run.log" || true
if [ "$status" -ne 0 ] || [ "$(grep -v '^-' "$build/run.log" | tail -1)" != "BENCH PASS" ] \
   || ! grep -q "self-test with faulty tile macros: macros 12 to 15 failed" "$build/run.log"; then
  echo "bist-fault: FAIL (exit $status, log $build/run.log)"
  exit 1
fi
echo "bist-fault: PASS"
