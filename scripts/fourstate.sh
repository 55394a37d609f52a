#!/usr/bin/env bash
# ======================================================================
# fourstate.sh
# Four-state reset check of the RTL top
# ======================================================================

# Usage: fourstate.sh BUILD_DIR [PATCH]
# The simulator's command line comes from FOURSTATE_RUN (tools/tools.mk).
set -euo pipefail

build=$1
patch_file=${2:-}
here=$(cd "$(dirname "$0")/.." && pwd)
models=$PDK_ROOT/ihp-sg13g2/libs.ref

if [ -z "${FOURSTATE_RUN:-}" ]; then
  echo "fourstate: FOURSTATE_RUN is not set"
  exit 1
fi

rm -rf "$build"
mkdir -p "$build"
build=$(realpath "$build")

# RTL of the design, or with a patched copy of the files that the patch names
mapfile -t rtl < <("$here/scripts/rtl_files.sh" "$build" "$patch_file")
if [ "${#rtl[@]}" -eq 0 ]; then
  echo "fourstate: no RTL files"
  exit 1
fi

# File list; the memories and the kit cells behind the wrappers come from the kit's models
{
  printf '%s\n' "${rtl[@]}"
  echo "$here/tests/fourstate/fourstate_tb.sv"
  echo "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$models/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "-y $models/sg13g2_sram/verilog"
  echo "+libext+.v"
  echo "-v $models/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $models/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
} > "$build/files.f"

# Run; the bench reports each unknown signal and ends with an error if any
status=0
(cd "$build" && $FOURSTATE_RUN -f files.f --top fourstate_tb) > "$build/run.log" 2>&1 || status=$?
grep -E "^unknown after reset|control outputs known|control signals unknown|FOURSTATE DONE" "$build/run.log" || true
if [ "$status" -ne 0 ] || ! grep -q "^FOURSTATE DONE" "$build/run.log" \
   || [ "$(grep -c ": control outputs known$" "$build/run.log")" -ne 4 ]; then
  echo "fourstate: FAIL (simulator exit $status, log $build/run.log)"
  exit 1
fi
echo "fourstate: PASS"
