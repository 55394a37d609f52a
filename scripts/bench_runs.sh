#!/usr/bin/env bash
# ======================================================================
# bench_runs.sh
# Testbench runs of the extra bench on the RTL
# ======================================================================

# Usage: bench_runs.sh BUILD_DIR NAME...
# Each run must end with BENCH PASS and print no ERROR; a missing model, a failed build, a time-out or a
# run without its verdict fails.
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: bench_runs.sh BUILD_DIR NAME..."
  exit 1
fi
build=$1
shift
here=$(cd "$(dirname "$0")/.." && pwd)
models=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
run_timeout=${BENCH_RUN_TIMEOUT:-600}
for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || { echo "bench runs: FAIL (no $tool)"; exit 1; }
done

rm -rf "$build"
mkdir -p "$build"
build=$(realpath "$build")

json() {
  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print($1)" "$here/design.json"
}

kit=(
  "$models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$here/tests/unit/clock_gate_cell_model.sv"
  "$here/tests/bist_fault/clock_mux_cell_model.sv"
)
for model in "${kit[@]}"; do
  [ -f "$model" ] || { echo "bench runs: FAIL (no model $model)"; exit 1; }
done

# ----------------------------------------------------------------------
# Build, two-state from zeros as the sign-off runs the bench
# ----------------------------------------------------------------------

{
  echo "-DFUNCTIONAL"
  printf '%s\n' "${kit[@]}"
  json '"\n".join(d["files"])' | sed "s|^|$here/|"
  json '"\n".join(d["bench"]["files"])' | sed "s|^|$here/|"
} > "$build/files.f"
bench_top=$(json 'd["bench"]["top"]')
verilator --binary --timing -j 4 --threads 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module "$bench_top" --Mdir "$build/obj" -o bench \
  -f "$build/files.f" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; echo "bench runs: FAIL (build, log $build/build.log)"; exit 1; }

# ----------------------------------------------------------------------
# Runs, four at a time
# ----------------------------------------------------------------------

core_period=$(json '[c["period_ns"] for c in d["clocks"] if c["port"] == "clk_core"][0]')
for name in "$@"; do
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    wait -n || true
  done
  (
    status=0
    start=$(date +%s)
    cd "$here"
    timeout "$run_timeout" "$build/obj/bench" +verilator+seed+1 "+test=$name" "+period_ns=$core_period" \
      > "$build/$name.log" 2>&1 || status=$?
    echo "$status $(( $(date +%s) - start ))" > "$build/$name.status"
  ) &
done
wait

failed=0
for name in "$@"; do
  read -r status seconds < "$build/$name.status" || { status=none; seconds=0; }
  verdict=PASS
  if [ "$status" != 0 ] || ! grep -qx "BENCH PASS" "$build/$name.log" || grep -q " ERROR \|BENCH FAIL" "$build/$name.log"; then
    verdict="FAIL (exit $status)"
    grep " ERROR \|BENCH FAIL" "$build/$name.log" | head -5 || true
    failed=$((failed + 1))
  fi
  printf "%-12s %4d s  %s\n" "$name" "$seconds" "$verdict"
done
if [ "$failed" -ne 0 ]; then
  echo "bench runs: FAIL ($failed of $# runs, logs in $build)"
  exit 1
fi
echo "bench runs: PASS ($# runs)"
