#!/usr/bin/env python3
# ======================================================================
# splice.py
# Changed nets' routes spliced into the patched DEF
# ======================================================================
# Arguments: patched DEF, routed scratch DEF, plan Tcl, spliced DEF to write.

import re
import sys

patched_path, routed_path, plan_path, output_path = sys.argv[1:5]

plan = open(plan_path).read()
changed = re.findall(r"^\s+\{(.+)\}$", plan[plan.index("set eco_changed_nets"):], re.M)


def nets_section(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    return start, end


def entries(text):
    start, end = nets_section(text)
    found = {}
    for match in re.finditer(r"\n\s*- (\S+) (.*?) ;(?=\n)", text[start:end], re.S):
        found[match.group(1)] = (start + match.start(), start + match.end(), match.group(0))
    return found


patched = open(patched_path).read()
routed = open(routed_path).read()
patched_nets = entries(patched)
routed_nets = entries(routed)

# Each changed net keeps its pins and takes the scratch session's routes; no other net is touched
pieces = []
for name in changed:
    if name not in patched_nets or name not in routed_nets:
        sys.exit("splice: net %s missing from %s" % (name, patched_path if name not in patched_nets else routed_path))
    old = patched_nets[name][2]
    new = routed_nets[name][2]
    old_pins = re.findall(r"\( (\S+ \S+) \)", old.split("+")[0])
    new_pins = re.findall(r"\( (\S+ \S+) \)", new.split("+")[0])
    if sorted(old_pins) != sorted(new_pins):
        sys.exit("splice: net %s has other pins in the routed scratch DEF" % name)
    if "ROUTED" in old:
        sys.exit("splice: net %s is still routed in %s" % (name, patched_path))
    if "ROUTED" not in new:
        sys.exit("splice: net %s has no route in %s" % (name, routed_path))
    pieces.append((patched_nets[name][0], patched_nets[name][1], new))

text = patched
for start, end, new in sorted(pieces, reverse=True):
    text = text[:start] + new + text[end:]
open(output_path, "w").write(text)
print("splice: %d routed nets taken into %s" % (len(pieces), output_path))
