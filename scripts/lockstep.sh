#!/usr/bin/env bash
# ======================================================================
# lockstep.sh
# Release 4.0 against release 3.0, cycle by cycle
# ======================================================================

# Usage: lockstep.sh [--patch PATCH] [--runs "NAME ..."] [--repaired TABLE] BUILD_DIR
set -euo pipefail

patch_file=""
repaired_cases=""
runs_wanted=""
runs_given=0
while [ $# -gt 1 ]; do
  case $1 in
    --patch) patch_file=$(realpath "$2"); shift 2 ;;
    --runs)  runs_wanted=$2; runs_given=1; shift 2 ;;
    --repaired) repaired_cases=$(realpath "$2"); shift 2 ;;
    *)       echo "lockstep: unknown option $1"; exit 1 ;;
  esac
done
if [ $# -ne 1 ]; then
  echo "usage: lockstep.sh [--patch PATCH] [--runs \"NAME ...\"] [--repaired TABLE] BUILD_DIR"
  exit 1
fi
here=$(cd "$(dirname "$0")/.." && pwd)
design_json=$here/design.json
models=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for tool in verilator python3 git patch timeout; do
  command -v "$tool" > /dev/null || { echo "lockstep: FAIL (no $tool)"; exit 1; }
done

release_30=16a87d8
repaired_cases=${repaired_cases:-$here/tests/cases/lockstep_repaired.txt}
[ -f "$repaired_cases" ] || { echo "lockstep: FAIL (no $repaired_cases)"; exit 1; }
run_timeout=${LOCKSTEP_TIMEOUT:-900}

rm -rf "$1"
mkdir -p "$1"
build=$(realpath "$1")

json() {
  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print($1)" "$2"
}

# Bench runs, all or those asked for
mapfile -t plusargs < <(json '"\n".join(d["bench"]["plusargs"])' "$design_json")
runs=()
for plusarg in "${plusargs[@]}"; do
  name=${plusarg#+test=}
  if [ "$runs_given" -eq 0 ] || [[ " $runs_wanted " == *" $name "* ]]; then
    runs+=("$name")
  fi
done
for name in $runs_wanted; do
  if [[ " ${plusargs[*]} " != *" +test=$name "* ]]; then
    echo "lockstep: FAIL (no bench run $name)"
    exit 1
  fi
done
if [ "${#runs[@]}" -eq 0 ]; then
  echo "lockstep: FAIL (no bench run selected)"
  exit 1
fi

# ----------------------------------------------------------------------
# Release 4.0 from the working tree
# ----------------------------------------------------------------------

# A snapshot, because the tree may change while the build runs
mapfile -t files_40 < <(json '"\n".join(d["files"])' "$design_json")
top=$(json 'd["top"]' "$design_json")
mkdir -p "$build/release_40"
(cd "$here" && cp --parents "${files_40[@]}" "$build/release_40/")
if [ -n "$patch_file" ]; then
  before=$(cd "$build/release_40" && cat "${files_40[@]}" | md5sum)
  patch -p1 -d "$build/release_40" < "$patch_file" > "$build/patch.log" \
    || { cat "$build/patch.log"; echo "lockstep: FAIL (patch $patch_file does not apply)"; exit 1; }
  if [ "$(cd "$build/release_40" && cat "${files_40[@]}" | md5sum)" = "$before" ]; then
    echo "lockstep: FAIL (patch $patch_file changes nothing)"
    exit 1
  fi
  echo "lockstep: release 4.0 with $(basename "$patch_file")"
fi

# ----------------------------------------------------------------------
# Release 3.0 from git, renamed
# ----------------------------------------------------------------------

mkdir -p "$build/release_30"
git -C "$here" archive "$release_30" design.json rtl | tar -x -C "$build/release_30"
mapfile -t files_30 < <(json '"\n".join(d["files"])' "$build/release_30/design.json")
(cd "$build/release_30" && python3 "$here/scripts/lockstep_shadow.py" rename r30_ "${files_30[@]}")

# Kit cells and memory models, shared by both releases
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
  [ -f "$model" ] || { echo "lockstep: FAIL (no model $model)"; exit 1; }
done

# A missed rename would let release 3.0 take a unit of release 4.0, so the
# renamed sources must build on their own
verilator --lint-only --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module "r30_$top" "${kit[@]}" "${files_30[@]/#/$build/release_30/}" > "$build/release_30/lint.log" 2>&1 \
  || { tail -20 "$build/release_30/lint.log"; echo "lockstep: FAIL (release 3.0 does not build alone)"; exit 1; }

# ----------------------------------------------------------------------
# Shadow and bench
# ----------------------------------------------------------------------

python3 "$here/scripts/lockstep_shadow.py" shadow "$build/release_40/rtl/$top.sv" \
  "$build/release_30/rtl/$top.sv" r30_ "$design_json" "$build/lockstep_shadow.sv"

mapfile -t bench < <(json '"\n".join(d["bench"]["files"])' "$design_json")
{
  echo "-DFUNCTIONAL"
  printf '%s\n' "${kit[@]}"
  printf "$build/release_40/%s\n" "${files_40[@]}"
  printf "$build/release_30/%s\n" "${files_30[@]}"
  printf "$here/%s\n" "${bench[@]}"
  echo "$build/lockstep_shadow.sv"
} > "$build/files.f"

# Two-state, from zeros, as the sign-off runs the bench
bench_top=$(json 'd["bench"]["top"]' "$design_json")
verilator --binary --timing -j 3 --threads 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module "$bench_top" --Mdir "$build/obj" -o bench \
  -f "$build/files.f" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; echo "lockstep: FAIL (build, log $build/build.log)"; exit 1; }
if grep -E "%Warning-(MODDUP|MULTITOP)" "$build/build.log"; then
  echo "lockstep: FAIL (module clash, log $build/build.log)"
  exit 1
fi

# ----------------------------------------------------------------------
# Runs, three at a time
# ----------------------------------------------------------------------

core_period=$(json '[c["period_ns"] for c in d["clocks"] if c["port"] == "clk_core"][0]' "$design_json")
mkdir -p "$build/runs"
start_all=$(date +%s%N)
for name in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge 3 ]; do
    wait -n || true
  done
  (
    start=$(date +%s%N)
    status=0
    cd "$here"
    timeout "$run_timeout" "$build/obj/bench" +verilator+seed+1 "+test=$name" "+period_ns=$core_period" \
      > "$build/runs/$name.log" 2>&1 || status=$?
    echo "$status $(( ($(date +%s%N) - start) / 1000000 ))" > "$build/runs/$name.status"
  ) &
done
wait
seconds_all=$(( ($(date +%s%N) - start_all) / 1000000000 ))

# ----------------------------------------------------------------------
# Verdict of each run
# ----------------------------------------------------------------------

failed=0
pattern='^LOCKSTEP DONE clk_core ([0-9]+) clk_pix ([0-9]+) clk_reg ([0-9]+) mismatches ([0-9]+) id_exceptions ([0-9]+) id_samples [0-9]+$'
for name in "${runs[@]}"; do
  log=$build/runs/$name.log
  problems=()
  status=none
  milliseconds=0
  if [ -f "$build/runs/$name.status" ]; then
    read -r status milliseconds < "$build/runs/$name.status"
  fi
  touch "$log"
  case $status in
    0)   ;;
    124) problems+=("time-out after $run_timeout s") ;;
    *)   problems+=("exit $status") ;;
  esac
  grep -qx "BENCH PASS" "$log" || problems+=("no BENCH PASS")
  ! grep -q "BENCH FAIL\| ERROR " "$log" || problems+=("bench error")

  core=0 pix=0 reg=0 mismatches=0 exceptions=0
  summary=$(grep "^LOCKSTEP DONE " "$log" || true)
  if [ "$(grep -c "^LOCKSTEP DONE " "$log")" -ne 1 ]; then
    problems+=("no comparison summary")
  elif [[ $summary =~ $pattern ]]; then
    core=${BASH_REMATCH[1]}
    pix=${BASH_REMATCH[2]}
    reg=${BASH_REMATCH[3]}
    mismatches=${BASH_REMATCH[4]}
    exceptions=${BASH_REMATCH[5]}
  else
    problems+=("summary not understood")
  fi
  if [ "$core" -eq 0 ] || [ "$pix" -eq 0 ] || [ "$reg" -eq 0 ]; then
    problems+=("a clock with no compared cycle")
  fi
  [ "$mismatches" -eq 0 ] || problems+=("$mismatches mismatches")
  if [ "$name" = registers ] && [ "$exceptions" -eq 0 ]; then
    problems+=("no ID exception")
  fi

  grep "LOCKSTEP MISMATCH\|LOCKSTEP PORT\| ERROR \|BENCH FAIL" "$log" | head -25 || true
  verdict=PASS

  # A run that reaches a repaired case passes only if its first mismatch is
  # that case's; its bench errors from there on are the bench's own listed misses.
  repaired=$(awk -v run="$name" '$1 == run {print $2, $3}' "$repaired_cases")
  if [ -n "$repaired" ] && [ "${#problems[@]}" -ne 0 ] && [ -z "$patch_file" ]; then
    read -r repaired_ns repaired_port <<< "$repaired"
    first=$(grep -m1 "LOCKSTEP MISMATCH" "$log" || true)
    if [[ $first =~ ^\[([0-9.]+)\ ns\]\ LOCKSTEP\ MISMATCH\ clk_[a-z]+\ cycle\ [0-9]+\ port\ ([a-z_]+)\  ]] \
       && [ "${BASH_REMATCH[1]}" = "$repaired_ns" ] && [ "${BASH_REMATCH[2]}" = "$repaired_port" ]; then
      kept=()
      for problem in "${problems[@]}"; do
        [[ $problem =~ ^(no\ BENCH\ PASS|bench\ error|exit\ 1|[0-9]+\ mismatches)$ ]] || kept+=("$problem")
      done
      problems=("${kept[@]}")
      verdict="PASS (repaired case from $repaired_ns ns on $repaired_port)"
    else
      problems+=("first mismatch is not the repaired case at $repaired_ns ns on $repaired_port")
    fi
  elif [ -n "$repaired" ] && [ -z "$patch_file" ]; then
    problems+=("repaired case listed but not reached")
  fi
  if [ "${#problems[@]}" -ne 0 ]; then
    verdict="FAIL ($(printf '%s, ' "${problems[@]}" | sed 's/, $//'))"
    failed=$((failed + 1))
  fi
  printf "%-12s clk_core %9d  clk_pix %9d  clk_reg %9d  mismatches %d  ID exceptions %d  %6.1f s  %s\n" \
    "$name" "$core" "$pix" "$reg" "$mismatches" "$exceptions" "$((milliseconds))e-3" "$verdict"
done
if [ "$failed" -ne 0 ]; then
  printf "lockstep: FAIL (%d of %d runs, %d s, logs in %s)\n" "$failed" "${#runs[@]}" "$seconds_all" "$build/runs"
  exit 1
fi
printf "lockstep: PASS (%d runs, %d s)\n" "${#runs[@]}" "$seconds_all"
