#!/usr/bin/env bash
# ======================================================================
# operator_area.sh
# Each operator shape mapped alone, for area and timed
# ======================================================================

# Usage: operator_area.sh SHAPES_DIR PERIOD_NS OUT.tsv
# SHAPES_DIR holds shapes.txt and shapes/NAME.sv. Each shape is built twice, once for area and once at
# PERIOD_NS; the table lists both. CELL_LIB, TECH_LEF, CELL_LEF and SYNTH_DONT_USE come from the make files.
set -euo pipefail

shapes_dir=$1
period=$2
out=$3
here=$(cd "$(dirname "$0")" && pwd)
work=$shapes_dir/runs
mkdir -p "$work"

test -s "$shapes_dir/shapes.txt" || { echo "operator area: no shapes in $shapes_dir/shapes.txt"; exit 1; }
for variable in CELL_LIB TECH_LEF CELL_LEF SYNTH_DONT_USE; do
  test -n "${!variable:-}" || { echo "operator area: $variable is not set"; exit 1; }
done

printf "shape\tgoal\tarea_um2\tcells\tform\n" > "$out.part"
while read -r shape; do
  for goal in area period; do
    goal_period=""
    if [ "$goal" = period ]; then goal_period=$period; fi
    result=$work/${shape}_$goal.txt
    rm -f "$result"
    if ! OPERATOR_RTL=$shapes_dir/shapes/$shape.sv OPERATOR_TOP=$shape OPERATOR_PERIOD=$goal_period \
         OPERATOR_RESULT=$result "${SYNTH_TOOL:-gatesyn}" "$here/operator_area.tcl" > "$work/${shape}_$goal.log" 2>&1 \
       || ! test -s "$result"; then
      tail -5 "$work/${shape}_$goal.log"
      echo "operator area: $shape ($goal) failed, log $work/${shape}_$goal.log"
      exit 1
    fi
    printf "%s\t%s\t%s\n" "$shape" "$goal" "$(cat "$result")" >> "$out.part"
  done
done < "$shapes_dir/shapes.txt"
mv "$out.part" "$out"
echo "operator area: $(( $(wc -l < "$out") - 1 )) builds in $out"
