#!/usr/bin/env bash
# ======================================================================
# survivor_mutants.sh
# Hand-made survivor mutants run against the unit benches
# ======================================================================

# Usage: survivor_mutants.sh BUILD_DIR [PATCH...]

# A patch that does not apply, a bench that does not build and a run without its summary line count as
# not caught
set -euo pipefail

build=$1
shift
here=$(cd "$(dirname "$0")/.." && pwd)
if [ "$#" -gt 0 ]; then
  patches=("$@")
else
  patches=("$here"/tests/mutants/*.patch)
fi
benches=(locator back_end front_end calib_store ctl)
run_limit=${MUTANT_RUN_LIMIT:-1200}

rm -rf "$build"
mkdir -p "$build"
build=$(realpath "$build")

# ----------------------------------------------------------------------
# Source copies and bench runs
# ----------------------------------------------------------------------

copy_sources() {
  local target=$1
  mkdir -p "$target/scripts" "$target/tests"
  cp -r "$here/rtl" "$target/rtl"
  cp -r "$here/tests/unit" "$target/tests/unit"
  cp "$here/scripts/run_unit.sh" "$target/scripts/"
}

# Prints the bench's summary line, or "no summary line"; the return code is
# 0 for a pass, 1 for failed checks and 2 for a bench that did not run.
run_bench() {
  local sources=$1 bench=$2 out=$3 status=0 summary
  mkdir -p "$out"
  (cd "$sources" && timeout "$run_limit" scripts/run_unit.sh "$bench" "$out") > "$out/unit.log" 2>&1 || status=$?
  summary=$(grep -hE '^[0-9]+ passed, [0-9]+ failed' "$out/run.log" 2>/dev/null | tail -1 || true)
  echo "${summary:-no summary line}"
  if [ -z "$summary" ] || [ "$status" -eq 124 ]; then
    return 2
  fi
  if [[ "$summary" =~ ^[0-9]+\ passed,\ 0\ failed ]] && [ "$status" -eq 0 ]; then
    return 0
  fi
  if [[ "$summary" =~ ^[0-9]+\ passed,\ 0\ failed ]]; then
    return 2
  fi
  return 1
}

# ----------------------------------------------------------------------
# Unpatched benches
# ----------------------------------------------------------------------

copy_sources "$build/clean/src"
clean_failed=0
for bench in "${benches[@]}"; do
  status=0
  summary=$(run_bench "$build/clean/src" "$bench" "$build/clean/$bench") || status=$?
  if [ "$status" -eq 0 ]; then
    echo "unpatched  $bench: $summary"
  else
    echo "unpatched  $bench: FAIL ($summary, log $build/clean/$bench)"
    clean_failed=1
  fi
done
if [ "$clean_failed" -ne 0 ]; then
  echo "survivor-mutants: FAIL (the unpatched benches must pass first)"
  exit 1
fi

# ----------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------

caught=0
total=0
for patch_file in "${patches[@]}"; do
  name=$(basename "$patch_file" .patch)
  name=${name%.diff}
  total=$((total + 1))
  work=$build/$name
  read -r -a named < <(sed -n '2s/^Bench:[[:space:]]*//p' "$patch_file")
  if ! head -1 "$patch_file" | grep -q '^Deliberate test fault: ' || [ "${#named[@]}" -eq 0 ]; then
    printf '%-36s not caught: no fault description or no "Bench:" line\n' "$name"
    continue
  fi

  copy_sources "$work/src"
  if ! patch -s -p1 -d "$work/src" < "$patch_file" > "$work/patch.log" 2>&1; then
    printf '%-36s not caught: the patch does not apply (%s)\n' "$name" "$work/patch.log"
    continue
  fi

  verdict=""
  for bench in "${named[@]}"; do
    status=0
    summary=$(run_bench "$work/src" "$bench" "$work/$bench") || status=$?
    case $status in
      1) verdict="caught by $bench ($summary)"
         break ;;
      2) verdict="not caught: $bench did not run ($summary, log $work/$bench)" ;;
      *) verdict=${verdict:-"not caught: $bench passes ($summary)"} ;;
    esac
  done
  if [[ "$verdict" == caught* ]]; then
    caught=$((caught + 1))
  fi
  printf '%-36s %s\n' "$name" "$verdict"
done

echo "survivor-mutants: $caught of $total caught"
if [ "$caught" -ne "$total" ]; then
  exit 1
fi
