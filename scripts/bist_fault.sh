#!/usr/bin/env bash
# ======================================================================
# bist_fault.sh
# Self-test run with a stuck cell in every tile macro
# ======================================================================

# Usage: bist_fault.sh BUILD_DIR [PATCH]
#        bist_fault.sh --netlist NETLIST CELL_LIB BUILD_DIR
# Builds the top-level testbench with tests/bist_fault/macro_fault.sv, which
# binds a stuck-at-one cell into the tile macros' model, and runs +test=bist
# +macro_fault. The self-test must then fail macros 12 to 15 and pass the rest.
# A patch, applied to a copy of the RTL files that it names, shows the check failing.
# With --netlist the design is a gate-level netlist with its cells modelled from
# CELL_LIB, run by the simulator of GATESIM_RUN (tools/tools.mk) once from
# unknown flops and once from each random start of GATESIM_STARTS.
set -euo pipefail

netlist=""
patch_file=""
if [ "${1:-}" = "--netlist" ]; then
  netlist=$(realpath "$2")
  cell_lib=$3
  build=$4
  if [ -z "${GATESIM_RUN:-}" ] || [ -z "${GATESIM_RANDOM:-}" ]; then
    echo "bist-fault: GATESIM_RUN or GATESIM_RANDOM is not set"
    exit 1
  fi
else
  build=$1
  patch_file=${2:-}
fi
here=$(cd "$(dirname "$0")/.." && pwd)
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

rm -rf "$build"
mkdir -p "$build"
build=$(realpath "$build")

# ----------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------

if [ -z "$netlist" ]; then
  # RTL of the design, or with a patched copy of the files that the patch names
  mapfile -t design < <("$here/scripts/rtl_files.sh" "$build" "$patch_file")
  if [ "${#design[@]}" -eq 0 ]; then
    echo "bist-fault: no RTL files"
    exit 1
  fi
  design+=("$here/tests/bist_fault/clock_mux_cell_model.sv")
else
  # Cells from Liberty; the clock gate has a statetable, which read_liberty skips
  yosys -q -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $build/cells.v" \
    > "$build/models.log" 2>&1 || { cat "$build/models.log"; echo "bist-fault: FAIL (cell models)"; exit 1; }
  if grep -q "^module sg13g2_slgcp_1\b" "$build/cells.v"; then
    echo "bist-fault: read_liberty now writes sg13g2_slgcp_1; drop the own model"
    exit 1
  fi
  scan_masters=$(grep -o "^ *sg13g2_sdf[a-z0-9_]*" "$netlist" | tr -d " " | sort -u || true)
  if [ -z "$scan_masters" ]; then
    echo "bist-fault: no scan flop in $netlist"
    exit 1
  fi
  for master in $scan_masters; do
    if ! grep -q "^module $master\b" "$build/cells.v"; then
      echo "bist-fault: no model of the scan flop $master in $cell_lib"
      exit 1
    fi
  done
  design=("$build/cells.v" "$netlist")
fi

# File list; the memories come from the kit's models, the clock gate cell from an own model
{
  echo "-DFUNCTIONAL"
  printf '%s\n' "${design[@]}"
  for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
               RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
    echo "$models/$macro.v"
  done
  echo "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$here/tests/unit/clock_gate_cell_model.sv"
  echo "$here/tests/bist_fault/macro_fault.sv"
  python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["files"][0])' "${DESIGN_JSON:-$here/design.json}"
} > "$build/files.f"

# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------

plusargs=(+test=bist +macro_fault +period_ns=8.333)
if [ -z "$netlist" ]; then
  verilator --binary --timing -j 4 --threads 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module dewarp_tb --Mdir "$build/obj" -o bench -f "$build/files.f" > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; echo "bist-fault: FAIL (build, log $build/build.log)"; exit 1; }
  starts=(rtl)
else
  read -r -a seeds <<< "${GATESIM_STARTS:-1 2}"
  starts=(unknown "${seeds[@]}")
fi

# Run from the project's root, where the bench finds its cases
failed=0
for start in "${starts[@]}"; do
  log=$build/run_$start.log
  status=0
  case $start in
    rtl)     (cd "$here" && "$build/obj/bench" "${plusargs[@]}") > "$log" 2>&1 || status=$? ;;
    unknown) (cd "$here" && $GATESIM_RUN -f "$build/files.f" "${plusargs[@]}") > "$log" 2>&1 || status=$? ;;
    *)       (cd "$here" && $GATESIM_RUN -f "$build/files.f" $GATESIM_RANDOM$start "${plusargs[@]}") > "$log" 2>&1 \
               || status=$? ;;
  esac
  grep -E "ERROR|faulty tile macros" "$log" || true
  if [ "$status" -ne 0 ] || ! grep -qx "BENCH PASS" "$log" || grep -q "BENCH FAIL\|ERROR" "$log" \
     || ! grep -q "self-test with faulty tile macros: macros 12 to 15 failed" "$log"; then
    echo "bist-fault: FAIL (start $start, exit $status, log $log)"
    failed=1
  fi
done
if [ "$failed" -ne 0 ]; then
  exit 1
fi
echo "bist-fault: PASS (starts: ${starts[*]})"
