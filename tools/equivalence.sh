#!/usr/bin/env bash
# ----------------------------------------------------------------------
# equivalence.sh
# Placed netlist against the RTL with eqcheck
# ----------------------------------------------------------------------
# Arguments: netlist, word-level netlist of synthesis, stages folder, work folder. Environment (from
# flow.mk): DESIGN_TOP, RTL_FILES, RTL_INCLUDES, CELL_LIB, MACRO_LIBS, THREADS, SYNTH_TOOL.
set -euo pipefail

netlist=$(realpath "$1")
words=$(realpath "$2")
stages=$(realpath "$3")
root=$(pwd)
mkdir -p "$4"
work=$(realpath "$4")
libs=($CELL_LIB $MACRO_LIBS)
clocks="['clk_core', 'clk_pix', 'clk_reg']"
liberty="[$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"

# eqcheck refuses paths through links and inputs in its own folder: it runs in the real folder,
# with every input one folder below
rm -rf "$work/in" "$work"/*.json "$work"/*.log
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# ----------------------------------------------------------------------
# References
# ----------------------------------------------------------------------

# RTL reference without the scan outputs, which the RTL ties low and the chains rewire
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

# The same outputs off copies of the netlist and of the word-level netlist: the port becomes a plain wire
drop_scan_out() {
  python3 - "$1" "$2" "$DESIGN_TOP" <<'PYTHON'
import re, sys
source, target, top = sys.argv[1:4]
text = open(source).read()
module = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
ports = [port.strip() for port in module.group(1).split(",") if port.strip() != "scan_out"]
text = text[:module.start(1)] + ",\n    ".join(ports) + text[module.end(1):]
declared = re.search(r"\bwire\s+(\[[^\]]*\]\s*)?scan_out\s*;", text)
replace = (lambda m: "") if declared else (lambda m: "wire %sscan_out;" % (m.group(1) or ""))
text, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", replace, text)
if count != 1:
    sys.exit("scan_out declaration not found in " + source)
open(target, "w").write(text)
PYTHON
}
drop_scan_out "$netlist" "$work/in/netlist.v"
drop_scan_out "$words" "$work/in/words.v"

# The register job pairs every register of the netlist with one of the word level, which has no spare
# flop and no lockup latch. Its copy leaves out each spare cell, lockup latch and latch tie whose
# outputs reach only scan data inputs (SCD), or nothing, through buffers, inverters and delay cells, and
# drives the nets they still feed low, since scan_en = 0 shuts every SCD. A spare that an ECO wired to
# real logic reaches another pin and stays, and so does a tie cell that feeds it. The design job reads
# the netlist whole.
python3 - "$work/in/netlist.v" "$work/in/registers_netlist.v" "${libs[@]}" <<'PYTHON'
import re, sys
from collections import Counter, defaultdict
source, target, liberty = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()

# Output pins by cell, buses by their base name
outputs = defaultdict(set)
for path in liberty:
    cell = pin = None
    for line in open(path):
        found = re.match(r"\s*(cell|pin|bus)\s*\(\s*\"?([^\"\s)]+)", line)
        if found and found.group(1) == "cell":
            cell, pin = found.group(2), None
        elif found:
            pin = found.group(2).split("[")[0]
        elif pin and re.match(r"\s*direction\s*:\s*\"?output", line):
            outputs[cell].add(pin)

def nets_of(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    return [net.strip() for net in expression.split(",") if net.strip() and "'" not in net]

def base(net):
    return net if net.startswith("\\") else net.split("[")[0]

# Connectivity: each net's loads, each cell's output nets
module = re.search(r"\bmodule\s+\S+\s*\(.*?\);", text, re.S)
ports = set(re.findall(r"\boutput\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", text))
cells = []
loads = defaultdict(list)
for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text[module.end():], re.S):
    kind, name, body = match.groups()
    driven = []
    for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
        for net in nets_of(expression):
            if pin in outputs.get(kind, ()):
                driven.append(net)
            else:
                loads[net].append((len(cells), pin))
    cells.append((kind, name.lstrip("\\"), driven, match.start() + module.end(), match.end() + module.end()))

def loads_of(net):
    found = list(loads.get(net, []))
    if base(net) != net:
        found += loads.get(base(net), [])
    return found

spares = {index for index, cell in enumerate(cells) if re.match(r"(spare_\d+_\w+|scan_lockup_\d+(_tie)?)$", cell[1])}

# A spare reaches real logic when a path through buffers, inverters and delay cells ends at any pin
# but a scan flop's SCD, at an output port, or at a spare that stays. Inverters count because the
# repair rebuffers scan links with chains of them (spare_86_flop0 on release 2.0's final netlist).
def reaches_logic(index, left_out):
    seen, queue = set(), list(cells[index][2])
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports or base(net) in ports:
            return True
        for load, pin in loads_of(net):
            kind = cells[load][0]
            if load in left_out or (kind.startswith("sg13g2_sdf") and pin == "SCD"):
                continue
            if kind.startswith(("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")):
                queue.extend(cells[load][2])
                continue
            return True
    return False

left_out = set(spares)
while True:
    kept = {index for index in left_out if reaches_logic(index, left_out)}
    if not kept:
        break
    left_out -= kept

# Flop outputs are driven low; other outputs only where a cell that stays still loads them
tied = []
for index in sorted(left_out):
    for net in cells[index][2]:
        if cells[index][0].startswith("sg13g2_sdf") or any(load not in left_out for load, pin in loads_of(net)):
            tied.append(net)

for index in sorted(left_out, reverse=True):
    text = text[:cells[index][3]] + "\n" + text[cells[index][4]:]
end = text.rindex("endmodule")
text = text[:end] + "".join("  assign %s = 1'b0;\n" % net for net in tied) + text[end:]
open(target, "w").write(text)

kinds = Counter(re.sub(r"^spare_\d+_|^scan_(lockup)_\d+|\d+$", r"\1", cells[index][1]) for index in left_out)
print("spare cells and lockup latches left out of the register job: %d (%s), %d outputs tied low"
      % (len(left_out), ", ".join("%d %s" % (kinds[kind], kind) for kind in sorted(kinds)), len(tied)))
used = sorted(cells[index][1] for index in spares - left_out)
print("spare cells kept in the register job: %d%s" % (len(used), (" (%s)" % ", ".join(used)) if used else ""))
PYTHON

# Findings of x or undriven values would need dont_care; they are shown, not hidden
grep -E "^(x|undriven|full_case|parallel_case)\b" "$work/in/findings.txt" || true

# ----------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------

# Design: the RTL against the netlist at every output and macro pin, registers free
cat > "$work/design.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: $liberty
mode: replace
golden_x: free
coarse_cells: true
clock: $clocks
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 1800
report_json: 'design.json'
YAML

# Registers: every flip-flop and latch paired with the word-level netlist, next state by next state.
# The word level keeps the RTL's products and sums whole, which the checker proves against the
# netlist's radix-4 trees. The stages are left out because they only slow this job down.
cat > "$work/registers.yaml" <<YAML
input_paths:
  - ['in/words.v', 'in/reference.v.boxes']
  - ['in/registers_netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: $liberty
coarse_cells: words
registers: paired
mode: strict
clock: $clocks
control_rule: off
constants: {scan_en: 0}
threads: $THREADS
budget_wall_s: 900
report_json: 'registers.json'
YAML

# ----------------------------------------------------------------------
# Runs and summary
# ----------------------------------------------------------------------

cd "$work"
status=0
for job in registers design; do
  job_status=0
  eqcheck --config $job.yaml > $job.log 2>&1 || job_status=$?
  python3 - $job $job_status <<'PYTHON' || status=1
import json, os, re, sys
job, code = sys.argv[1], int(sys.argv[2])
if not os.path.exists(job + ".json"):
    print("equivalence %s: FAIL (exit %d), no report" % (job, code))
    sys.exit(1)
report = json.load(open(job + ".json"))
if code == 0 and report["verdict"] == "EQUIVALENT":
    points = report["designs"][0]["compare_points"]
    pairing = "registers paired" if job == "registers" else "registers free"
    print("equivalence %s: pass, %d compare points (%d outputs, %d macro pins, %d register pins), %d flip-flops and latches, %s"
          % (job, report["comparison"]["compare_points_compared"], points["top_outputs"], report["counted"]["box_pins_compared"],
             points["sequential_inputs"], report["counted"]["stores"][1], pairing))
    sys.exit(0)
print("equivalence %s: FAIL (exit %d), %s" % (job, code, report["why"] or report["verdict"]))
for difference in report["comparison"]["differences"]:
    point = re.sub(r"\$_[A-Z0-9_]+_?(:\w+)?$", "", difference["candidate"])
    print("equivalence %s: differs at %s" % (job, point))
sys.exit(1)
PYTHON
  tail -1 $job.log
done
exit $status
