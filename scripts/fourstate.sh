#!/usr/bin/env bash
# ======================================================================
# fourstate.sh
# Four-state reset check of the RTL or a netlist
# ======================================================================

# Usage: fourstate.sh BUILD_DIR [PATCH]
#        fourstate.sh --netlist NETLIST BUILD_DIR
# The simulator's command line comes from FOURSTATE_RUN (tools/tools.mk).
set -euo pipefail

netlist=""
patch_file=""
if [ "${1:-}" = "--netlist" ]; then
  if [ ! -f "${2:-}" ]; then
    echo "fourstate: FAIL (no netlist ${2:-})"
    exit 1
  fi
  netlist=$(realpath "$2")
  build=$3
else
  build=$1
  patch_file=${2:-}
fi
here=$(cd "$(dirname "$0")/.." && pwd)
models=$PDK_ROOT/ihp-sg13g2/libs.ref

if [ -z "${FOURSTATE_RUN:-}" ]; then
  echo "fourstate: FOURSTATE_RUN is not set"
  exit 1
fi

rm -rf "$build"
mkdir -p "$build"
build=$(realpath "$build")

if [ -n "$netlist" ]; then
  # Probes on the flops of the control registers, one a bit
  python3 "$here/scripts/fourstate_probes.py" "$netlist" "$here/tests/fourstate/control_registers.txt" \
    "$build/fourstate_probes.svh" > "$build/probes.log" \
    || { cat "$build/probes.log"; echo "fourstate: FAIL (no probes for $netlist)"; exit 1; }
  tail -1 "$build/probes.log"

  # The netlist has no time unit and takes the bench's, which must come first
  design=("+incdir+$build" "$here/tests/fourstate/fourstate_netlist_tb.sv" "$netlist")
  bench=fourstate_netlist_tb
  phases=5
else
  # RTL of the design, or with a patched copy of the files that the patch names
  mapfile -t design < <("$here/scripts/rtl_files.sh" "$build" "$patch_file")
  if [ "${#design[@]}" -eq 0 ]; then
    echo "fourstate: no RTL files"
    exit 1
  fi
  design+=("$here/tests/fourstate/fourstate_tb.sv")
  bench=fourstate_tb
  phases=4
fi

# File list; the memories and the kit cells come from the kit's models
{
  printf '%s\n' "${design[@]}"
  echo "$models/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$models/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "-y $models/sg13g2_sram/verilog"
  echo "+libext+.v"
  echo "-v $models/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $models/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
} > "$build/files.f"

# Run; the bench reports each unknown signal and ends with an error if any
status=0
(cd "$build" && $FOURSTATE_RUN -f files.f --top "$bench") > "$build/run.log" 2>&1 || status=$?
grep -E "^unknown after reset|control outputs known|control signals unknown|FOURSTATE DONE" "$build/run.log" || true
if [ "$status" -ne 0 ] || ! grep -q "^FOURSTATE DONE" "$build/run.log" \
   || [ "$(grep -c ": control outputs known$" "$build/run.log")" -ne "$phases" ]; then
  echo "fourstate: FAIL (simulator exit $status, log $build/run.log)"
  exit 1
fi
echo "fourstate: PASS"
