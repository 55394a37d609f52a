#!/usr/bin/env bash
# ======================================================================
# scan_flush.sh
# Shift simulation of the scan chains on a netlist
# ======================================================================

# Usage: scan_flush.sh NETLIST LAYOUT_LOG BUILD_DIR THREADS CELL_LIB MACRO_LIB...
set -euo pipefail

netlist=$(realpath "$1")
layout_log=$2
build=$3
threads=$4
cell_lib=$5
shift 5
macro_libs=("$@")
here=$(cd "$(dirname "$0")/.." && pwd)

mkdir -p "$build"

# Chain lengths from the layout log
mapfile -t lengths < <(sed -n 's/^scan chain \([0-9]*\): \([0-9]*\) flops.*/\1 \2/p' "$layout_log")
if [ "${#lengths[@]}" -ne 8 ]; then
  echo "scan flush: expected 8 chain lengths in $layout_log, found ${#lengths[@]}"
  exit 1
fi
plusargs=()
for entry in "${lengths[@]}"; do
  read -r chain length <<< "$entry"
  plusargs+=("+length$chain=$length")
done

# Cell models from Liberty; the clock gate has a statetable, which read_liberty skips, so its model
# comes from tests/scan. The memories are black boxes: no chain passes through them.
models=$build/cells.v
read_macros=""
for lib in "${macro_libs[@]}"; do
  read_macros+="read_liberty -lib $lib; "
done
macros=$build/macros.v
yosys -q -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $models" \
  > "$build/models.log" 2>&1 || { cat "$build/models.log"; exit 1; }
yosys -q -p "$read_macros write_verilog -noattr -blackboxes $macros" \
  >> "$build/models.log" 2>&1 || { cat "$build/models.log"; exit 1; }
if grep -q "^module sg13g2_slgcp_1\b" "$models"; then
  echo "scan flush: read_liberty now writes sg13g2_slgcp_1; drop the own model"
  exit 1
fi

# Build
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --x-initial unique --x-assign unique --threads "$threads" -j "$threads" \
  --top-module scan_flush_tb --Mdir "$build/obj" -o scan_flush \
  "$here/tests/scan/scan_flush_tb.sv" "$here/tests/scan/sg13g2_slgcp_1.v" "$models" "$macros" "$netlist" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

# Run from a random start
"$build/obj/scan_flush" +verilator+rand+reset+2 +verilator+seed+7 "${plusargs[@]}" > "$build/run.log" 2>&1 || true
grep "^scan chain\|^SCAN FLUSH" "$build/run.log" || true
grep -q "^SCAN FLUSH PASS$" "$build/run.log" && ! grep -q "^SCAN FLUSH FAIL" "$build/run.log" \
  && [ "$(grep -c "^scan chain .*bits intact$" "$build/run.log")" -eq 8 ]
