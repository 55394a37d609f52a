#!/usr/bin/env bash
# ======================================================================
# run_unit.sh
# Builds and runs one unit bench in Verilator
# ======================================================================
# Usage: scripts/run_unit.sh NAME BUILD_DIR, with NAME one of the file lists tests/unit/NAME.f
set -euo pipefail

name=$1
build=$2
list=tests/unit/$name.f
test -f "$list" || { echo "no file list $list"; exit 1; }

# bench top: the last file of the list names it
top=$(basename "$(grep -v '^-' "$list" | tail -1)" .sv)

mkdir -p "$build"
verilator --binary --timing -j 2 --threads 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module "$top" --Mdir "$build/obj" -o "$top" -f "$list" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }
"$build/obj/$top" > "$build/run.log" 2>&1 || { tail -20 "$build/run.log"; exit 1; }

# the bench's last line counts its checks; anything else is a failure
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$build/run.log" | tail -1)
echo "$name: ${summary:-no summary line}"
[[ "$summary" =~ ^[0-9]+\ passed,\ 0\ failed ]]
