#!/usr/bin/env bash
# ----------------------------------------------------------------------
# equivalence.sh
# Placed netlist against the RTL with eqcheck
# ----------------------------------------------------------------------
# Arguments: netlist, stages folder, work folder. Environment (from flow.mk): DESIGN_TOP, RTL_FILES,
# RTL_INCLUDES, CELL_LIB, MACRO_LIBS, THREADS, SYNTH_TOOL.
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
root=$(pwd)
mkdir -p "$3"
work=$(realpath "$3")
libs=($CELL_LIB $MACRO_LIBS)
clocks="['clk_core', 'clk_pix', 'clk_reg']"

# eqcheck refuses paths through links and inputs in its own folder: it runs in the real folder,
# with every input one folder below
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# Reference without the scan outputs, which the RTL ties low and the chains rewire
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
includes=()
for dir in ${RTL_INCLUDES//-include /}; do
  includes+=(-I "$root/$dir")
done
(cd "$root" && $SYNTH_TOOL ref --top "$DESIGN_TOP" "${lib_flags[@]}" "${includes[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/reference.v" $RTL_FILES) > "$work/reference.log" 2>&1

# The same outputs off a copy of the netlist: the port becomes a plain wire
python3 - "$netlist" "$work/in/netlist.v" "$DESIGN_TOP" <<'PYTHON'
import re, sys
source, target, top = sys.argv[1:4]
text = open(source).read()
module = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
ports = [port.strip() for port in module.group(1).split(",") if port.strip() != "scan_out"]
text = text[:module.start(1)] + ",\n    ".join(ports) + text[module.end(1):]
text, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", lambda m: "wire %sscan_out;" % (m.group(1) or ""), text)
if count != 1:
    sys.exit("scan_out declaration not found in " + source)
open(target, "w").write(text)
PYTHON

# Findings of x or undriven values would need dont_care; they are shown, not hidden
grep -E "^(x|undriven|full_case|parallel_case)\b" "$work/in/findings.txt" || true

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
clock: $clocks
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 1800
report_json: 'report.json'
YAML

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -5 eqcheck.log
echo "eqcheck exit $status"
exit $status
