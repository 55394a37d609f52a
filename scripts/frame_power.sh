#!/usr/bin/env bash
# ======================================================================
# frame_power.sh
# Power of a final layout on a bench window
# ======================================================================

# Usage: frame_power.sh NETLIST DEF|SPEF OUT_DIR [WORKLOAD...]
set -euo pipefail

if [ "$#" -lt 3 ]; then
  echo "usage: frame_power.sh NETLIST DEF|SPEF OUT_DIR [frame|virus...]"
  exit 1
fi
netlist=$(realpath "$1")
parasitics=$(realpath "$2")
mkdir -p "$3"
out=$(realpath "$3")
shift 3
workloads=("$@")
if [ "${#workloads[@]}" -eq 0 ]; then
  workloads=(frame)
fi
here=$(cd "$(dirname "$0")/.." && pwd)
threads=${THREADS:-4}
window_ns=${POWER_WINDOW_NS:-50000}
scope=power_window/u_bench/dut

fail() {
  echo "frame power: $1"
  echo "frame power: FAIL"
  exit 1
}

# Seconds of each step, kept for the record
times=$out/times.txt
: > "$times"
step_start=$SECONDS
step_done() {
  echo "$1 $((SECONDS - step_start)) s" | tee -a "$times"
  step_start=$SECONDS
}

for variable in LIBS_typ SDC_func DESIGN_TOP; do
  [ -n "${!variable:-}" ] || fail "$variable is not set (flow/flow.mk exports it)"
done
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$parasitics" ] || fail "no parasitics $parasitics"
read -r -a libs <<< "$LIBS_typ"
read -r -a sdcs <<< "$SDC_func"
for workload in "${workloads[@]}"; do
  case $workload in
    frame|virus) ;;
    *) fail "unknown workload $workload (frame or virus)" ;;
  esac
done

# The bench runs clk_core at the period that the functional mode signs off
period_ns=""
for sdc in "${sdcs[@]}"; do
  found=$(sed -n 's/^create_clock -name clk_core -period \([0-9.]*\) .*/\1/p' "$here/$sdc")
  period_ns=${found:-$period_ns}
done
[ -n "$period_ns" ] || fail "no clk_core period in $SDC_func"

# ----------------------------------------------------------------------
# Typical parasitics
# ----------------------------------------------------------------------

# The open extraction writes the nominal corner; the routed stages scale its capacitance by corner
case $parasitics in
  *.spef)
    spef=$parasitics
    ;;
  *.def)
    for variable in TECH_LEF CELL_LEF MACRO_LEFS RC_RULES; do
      [ -n "${!variable:-}" ] || fail "$variable is not set for the extraction"
    done
    scale=$(sed -n 's/^set capacitance_scale(typ) *\([0-9.]*\).*/\1/p' "$here/flow/route_settings.tcl")
    [ -n "$scale" ] || fail "no typical capacitance scale in flow/route_settings.tcl"
    (cd "$here" && FINAL_DEF=$parasitics VIEWS_NOMINAL_SPEF=$out/nominal.spef \
       ${EXTRACT_TOOL:-openroad} -exit -no_init -threads "$threads" flow/extract.tcl) > "$out/extract.log" 2>&1 \
      || { tail -20 "$out/extract.log"; fail "extraction of $parasitics (log $out/extract.log)"; }
    grep -q '^\*C_UNIT 1 PF$' "$out/nominal.spef" || fail "$out/nominal.spef has no capacitance unit of 1 PF"
    sed "s/^\*C_UNIT 1 PF$/*C_UNIT $scale PF/" "$out/nominal.spef" > "$out/typ.spef"
    rm "$out/nominal.spef"
    spef=$out/typ.spef
    step_done "extraction"
    ;;
  *)
    fail "parasitics $parasitics are neither DEF nor SPEF"
    ;;
esac

# ----------------------------------------------------------------------
# Liberty for the power run
# ----------------------------------------------------------------------

# OpenSTA gives no activity, not even a measured one, to the memories' read data, which only edge arcs
# reach, nor to any pin behind them. The copies time the read data as combinational from the clock, as
# the sign-off's power run does, and frame_power.tcl drops the clocks once the activity is read.
mkdir -p "$out/liberty"
power_libs=()
for lib in "${libs[@]}"; do
  [ -f "$lib" ] || fail "no Liberty $lib"
  copy=$out/liberty/$(basename "$lib")
  if grep -q "bus *( *[A-Z]*_DOUT *)" "$lib"; then
    sed 's/timing_type *: *rising_edge *;/timing_type : combinational ;/' "$lib" > "$copy"
    ports=$(grep -c "bus *( *[A-Z]*_DOUT *)" "$lib")
    changed=$(diff "$lib" "$copy" | grep -c "^>" || true)
    [ "$changed" -eq "$ports" ] || fail "$lib: $changed edge arcs changed for $ports read data ports"
  else
    cp "$lib" "$copy"
  fi
  power_libs+=("$copy")
done

# ----------------------------------------------------------------------
# Gate-level bench with the window wrapper
# ----------------------------------------------------------------------

# Cells from Liberty; the clock gate has a statetable, which read_liberty skips
build=$out/sim
mkdir -p "$build"
yosys -q -p "read_liberty -ignore_miss_func ${libs[0]}; write_verilog -noattr $build/cells.v" \
  > "$build/models.log" 2>&1 || { cat "$build/models.log"; fail "cell models"; }
if grep -q "^module sg13g2_slgcp_1\b" "$build/cells.v"; then
  fail "read_liberty now writes sg13g2_slgcp_1; drop the own model"
fi
scan_masters=$(grep -o "^ *sg13g2_sdf[a-z0-9_]*" "$netlist" | tr -d " " | sort -u || true)
[ -n "$scan_masters" ] || fail "no scan flop in $netlist"
for master in $scan_masters; do
  grep -q "^module $master\b" "$build/cells.v" || fail "no model of the scan flop $master in ${libs[0]}"
done

bench=${POWER_BENCH:-$here/$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["files"][0])' \
                              "${DESIGN_JSON:-$here/design.json}")}
[ -f "$bench" ] || fail "no bench $bench"
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
{
  echo "-DFUNCTIONAL"
  echo "$build/cells.v"
  echo "$here/tests/unit/clock_gate_cell_model.sv"
  echo "$netlist"
  for lib in "${libs[@]:1}"; do
    macro=$(basename "$lib" | sed 's/_typ_.*//')
    echo "$models/$macro.v"
  done
  echo "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$(realpath "$bench")"
  echo "$here/scripts/power_window.sv"
} > "$build/files.f"

# Names that start with an underscore, the synthesized cells' among them, are traced too
verilate=(verilator --binary --timing --trace --trace-underscore -j "$threads" --threads 1 --timescale 1ns/1ps
          -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-initial unique --x-assign unique
          --top-module power_window --Mdir "$build/obj" -o bench -f "$build/files.f")

# The build is kept while its sources and command stay the same
stamp=$build/obj/sources.sha256
{ sed -n '/^\//p' "$build/files.f" | xargs sha256sum; echo "${verilate[*]}"; } > "$build/sources.sha256"
if [ -x "$build/obj/bench" ] && cmp -s "$build/sources.sha256" "$stamp"; then
  echo "simulation build: unchanged sources, kept"
else
  rm -rf "$build/obj"
  "${verilate[@]}" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; fail "build (log $build/build.log)"; }
  cp "$build/sources.sha256" "$stamp"
  step_done "simulation build"
fi

# ----------------------------------------------------------------------
# Each workload: the window's activity, then its power
# ----------------------------------------------------------------------

for workload in "${workloads[@]}"; do
  run=$out/$workload
  mkdir -p "$run"
  rm -f "$run/window.vcd"

  # From the project root, where the bench finds its cases
  status=0
  (cd "$here" && prlimit --core=0 "$build/obj/bench" +verilator+seed+1 +test="$workload" +period_ns="$period_ns" \
     +window_ns="$window_ns" +window_vcd="$run/window.vcd") > "$run/run.log" 2>&1 || status=$?
  grep -E "ERROR|FIGURE|WINDOW" "$run/run.log" || true
  [ "$status" -eq 0 ] || fail "$workload: simulation exit $status (log $run/run.log)"
  if grep -q "ERROR\|BENCH FAIL\|POWER WINDOW FAIL" "$run/run.log"; then
    fail "$workload: the bench failed before or in the window (log $run/run.log)"
  fi
  start_ns=$(sed -n 's/^FIGURE window_start_ns //p' "$run/run.log")
  end_ns=$(sed -n 's/^FIGURE window_end_ns //p' "$run/run.log")
  [ -n "$start_ns" ] && [ -n "$end_ns" ] && [ -s "$run/window.vcd" ] || fail "$workload: no window (log $run/run.log)"

  # The virus window is the bench's own, which it prints rounded to the nanosecond
  if [ "$workload" = virus ]; then
    bench_start=$(sed -n 's/^FIGURE virus_start_ns //p' "$run/run.log")
    [ -n "$bench_start" ] || fail "virus: the bench printed no virus_start_ns"
    python3 -c 'import sys; sys.exit(abs(float(sys.argv[1]) - float(sys.argv[2])) > 0.5)' "$start_ns" "$bench_start" \
      || fail "virus: window at $start_ns ns, the bench's virus window at $bench_start ns"
  fi
  printf "window_start_ns\t%s\nwindow_end_ns\t%s\n" "$start_ns" "$end_ns" > "$run/window.tsv"

  # The timer's reader stops on the bench's real and event variables (stoll), which carry no net's
  # activity: their declarations and value changes are dropped
  python3 - "$run/window.vcd" <<'PYTHON' || fail "$workload: the window's VCD could not be filtered"
import sys
path = sys.argv[1]
dropped = set()
with open(path) as source, open(path + ".kept", "w") as kept:
    in_definitions = True
    for line in source:
        if in_definitions:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == "$var" and fields[1] in ("real", "event"):
                dropped.add(fields[3])
                continue
            if line.startswith("$enddefinitions"):
                in_definitions = False
            kept.write(line)
            continue
        if line[0] == "r" and line.split()[-1] in dropped:
            continue
        if line[0] in "01xz" and line[1:].strip() in dropped:
            continue
        kept.write(line)
print(f"window VCD: {len(dropped)} real and event variables dropped")
PYTHON
  mv "$run/window.vcd.kept" "$run/window.vcd"
  step_done "$workload simulation"

  POWER_OUT=$run POWER_NETLIST=$netlist POWER_SPEF=$spef POWER_VCD=$run/window.vcd POWER_SCOPE=$scope \
  POWER_ROOT=$here POWER_LIBS="${power_libs[*]}" \
    sta -no_init -exit -threads "$threads" "$here/scripts/frame_power.tcl" > "$run/power.log" 2>&1 \
    || { tail -20 "$run/power.log"; fail "$workload: power (log $run/power.log)"; }
  grep -E "^(annotated|window power)" "$run/power.log"
  if [ -z "${POWER_KEEP_VCD:-}" ]; then
    rm -f "$run/window.vcd"
  fi
  step_done "$workload power"
done
echo "frame power: PASS (${workloads[*]})"
