#!/usr/bin/env python3
# ======================================================================
# lockstep_shadow.py
# Renamed release RTL and its lockstep shadow
# ======================================================================

"""Usage: lockstep_shadow.py rename PREFIX FILE...
       lockstep_shadow.py shadow TOP_FILE SHADOW_TOP_FILE PREFIX DESIGN_JSON OUT_SV

The identifier register's exception can be moved with LOCKSTEP_ID_PORT,
LOCKSTEP_ID_DESIGN and LOCKSTEP_ID_SHADOW.
"""

import json
import os
import re
import sys
from pathlib import Path

MODULE_DECLARATION = re.compile(r"^\s*module\s+([A-Za-z_]\w*)", re.MULTILINE)
PORT_ITEM = re.compile(
    r"^(?:(input|output|inout)\s+)?(?:(?:logic|wire|reg|bit)\s+)?(?:signed\s+)?"
    r"(\[\s*\d+\s*:\s*\d+\s*\]\s*)?([A-Za-z_]\w*)$")

# shown in full before the count alone goes on
MISMATCH_LINES = 20


def fail(text):
    print(f"lockstep shadow: {text}")
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", "", text)


# ----------------------------------------------------------------------
# Renaming
# ----------------------------------------------------------------------

def rename(prefix, files):
    texts = {path: Path(path).read_text() for path in files}
    names = set()
    for text in texts.values():
        names.update(MODULE_DECLARATION.findall(strip_comments(text)))
    if not names:
        fail("no module declared in " + " ".join(files))
    clash = sorted(name for name in names if name.startswith(prefix))
    if clash:
        fail(f"modules already carry the prefix {prefix}: {' '.join(clash)}")

    # An instance is the name at the start of a statement, then a parameter
    # list or an instance name (maybe an array) and its port list.
    alternatives = "|".join(sorted(map(re.escape, names), key=len, reverse=True))
    declaration = re.compile(rf"^(\s*module\s+)({alternatives})\b", re.MULTILINE)
    instance = re.compile(
        rf"^(\s*)({alternatives})(?=\s*(?:#|[A-Za-z_]\w*\s*(?:\[[^\]]*\]\s*)?\())", re.MULTILINE)
    label = re.compile(rf"(\bendmodule\s*:\s*)({alternatives})\b")

    declared = 0
    instances = 0
    for path, text in texts.items():
        text, count = declaration.subn(lambda m: m.group(1) + prefix + m.group(2), text)
        declared += count
        text, count = instance.subn(lambda m: m.group(1) + prefix + m.group(2), text)
        instances += count
        text = label.sub(lambda m: m.group(1) + prefix + m.group(2), text)
        Path(path).write_text(text)
    if declared != len(names):
        fail(f"{len(names)} modules declared, {declared} declarations renamed")
    print(f"lockstep shadow: {declared} modules and {instances} instances renamed with {prefix}")


# ----------------------------------------------------------------------
# Ports of a top
# ----------------------------------------------------------------------

def top_ports(path, top):
    text = strip_comments(Path(path).read_text())
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.DOTALL)
    if not match:
        fail(f"no ANSI header of module {top} in {path}")
    ports = []
    direction = None
    width = ""
    for item in match.group(1).split(","):
        item = " ".join(item.split())
        parsed = PORT_ITEM.match(item)
        if not parsed:
            fail(f"{path}: port item '{item}' not understood")
        if parsed.group(1):
            direction = parsed.group(1)
            width = (parsed.group(2) or "").replace(" ", "")
        elif direction is None:
            fail(f"{path}: port '{item}' has no direction")
        ports.append((direction, width, parsed.group(3)))
    return ports


# ----------------------------------------------------------------------
# Shadow module
# ----------------------------------------------------------------------

def shadow(top_file, shadow_top_file, prefix, design_json, out_path):
    design = json.loads(Path(design_json).read_text())
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    ports = top_ports(top_file, top)
    shadow_ports = top_ports(shadow_top_file, prefix + top)
    if ports != shadow_ports:
        only = sorted(set(ports) ^ set(shadow_ports))
        fail("the two tops differ in their ports: " + ", ".join(" ".join(filter(None, port)) for port in only))

    names = {name for _, _, name in ports}
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    if any(direction == "inout" for direction, _, _ in ports):
        fail("inout ports cannot be compared")
    if not outputs:
        fail(f"{top} has no output")
    for clock in clocks:
        if clock not in names:
            fail(f"clock {clock} is no port of {top}")

    id_port = os.environ.get("LOCKSTEP_ID_PORT", "reg_rdata")
    id_design = os.environ.get("LOCKSTEP_ID_DESIGN", "32'h4457_0004")
    id_shadow = os.environ.get("LOCKSTEP_ID_SHADOW", "32'h4457_0003")
    if id_port not in {name for _, name in outputs}:
        fail(f"identifier port {id_port} is no output of {top}")

    name_width = max(len(name) for name in names)
    type_width = max(len(f"logic {width}") for _, width, _ in ports)
    lines = [
        "// " + "=" * 76,
        f"// {Path(out_path).name}",
        "// Release 3.0 in lockstep beside the design",
        "// " + "=" * 76,
        "",
        "`timescale 1ns/1ps",
        "",
        "module lockstep_shadow (",
    ]
    lines += [f"  input  {('logic ' + width).strip():<{type_width}} {name}{',' if i < len(ports) - 1 else ''}"
              for i, (_, width, name) in enumerate(ports)]
    lines += [");", ""]

    lines += ["  // " + "=" * 74, "  // Release 3.0 on the same inputs", "  // " + "=" * 74, ""]
    lines += [f"  {('logic ' + width).strip():<{type_width}} shadow_{name};" for width, name in outputs]
    lines += ["", f"  {prefix}{top} u_release_30 ("]
    connections = []
    for direction, _, name in ports:
        signal = f"shadow_{name}" if direction == "output" else name
        connections.append(f"    .{name:<{name_width}} ({signal})")
    lines += [",\n".join(connections), "  );", ""]

    lines += ["  // " + "=" * 74, "  // Comparison", "  // " + "=" * 74, ""]
    counters = [f"{clock}_cycles" for clock in clocks] + ["mismatches", "id_exceptions", "id_samples"]
    counters += [f"{name}_mismatches" for _, name in outputs]
    counter_width = max(len(counter) for counter in counters)
    lines += [f"  longint {counter:<{counter_width}} = 0;" for counter in counters]
    lines += [f"  bit     {'id_last':<{counter_width}} = 1'b0;", ""]

    lines += ["  function automatic void report(input string clock, input longint cycle, input string port,",
              "                                 input logic [63:0] design_value, input logic [63:0] shadow_value,",
              "                                 input longint port_count);",
              "    mismatches++;",
              f"    if (mismatches <= {MISMATCH_LINES}) begin",
              "      $display(\"[%0.3f ns] LOCKSTEP MISMATCH %s cycle %0d port %s release 4.0 %0h release 3.0 %0h (mismatch %0d, %0d on this port)\",",
              "               $realtime, clock, cycle, port, design_value, shadow_value, mismatches, port_count);",
              "    end",
              "  endfunction",
              ""]

    lines += ["  function automatic void compare(input string clock, input longint cycle);",
              "    bit id_now = 1'b0;"]
    for width, name in outputs:
        lines.append(f"    if ({name} !== shadow_{name}) begin")
        body = [f"{name}_mismatches++;",
                f"report(clock, cycle, \"{name}\", 64'({name}), 64'(shadow_{name}), {name}_mismatches);"]
        if name == id_port:
            lines.append(f"      if ({name} === {id_design} && shadow_{name} === {id_shadow}) begin")
            lines.append("        id_now = 1'b1;")
            lines.append("      end else begin")
            lines += [f"        {line}" for line in body]
            lines.append("      end")
        else:
            lines += [f"      {line}" for line in body]
        lines.append("    end")
    lines += ["",
              "    // one exception for each stretch of samples, which is one read",
              "    if (id_now) begin",
              "      id_samples++;",
              "      if (!id_last) begin",
              "        id_exceptions++;",
              "      end",
              "    end",
              "    id_last = id_now;",
              "  endfunction",
              ""]

    for clock in clocks:
        lines += [f"  always @(negedge {clock}) begin",
                  f"    {clock}_cycles++;",
                  f"    compare(\"{clock}\", {clock}_cycles);",
                  "  end",
                  ""]

    counts = " ".join(f"{clock} %0d" for clock in clocks)
    lines += ["  final begin"]
    for _, name in outputs:
        lines += [f"    if ({name}_mismatches != 0) begin",
                  f"      $display(\"LOCKSTEP PORT {name} %0d mismatches\", {name}_mismatches);",
                  "    end"]
    lines += [f"    $display(\"LOCKSTEP DONE {counts} mismatches %0d id_exceptions %0d id_samples %0d\",",
              "             " + ", ".join(f"{clock}_cycles" for clock in clocks) + ", mismatches, id_exceptions, id_samples);",
              "  end", "", "endmodule", ""]

    lines += [f"bind {top} lockstep_shadow u_lockstep ("]
    lines += [",\n".join(f"  .{name:<{name_width}} ({name})" for _, _, name in ports), ");", ""]
    Path(out_path).write_text("\n".join(lines))
    print(f"lockstep shadow: {len(outputs)} outputs compared on {len(clocks)} clocks: "
          + " ".join(name for _, name in outputs))


def main():
    if len(sys.argv) >= 4 and sys.argv[1] == "rename":
        rename(sys.argv[2], sys.argv[3:])
    elif len(sys.argv) == 7 and sys.argv[1] == "shadow":
        shadow(*sys.argv[2:])
    else:
        print(__doc__)
        sys.exit(1)


if __name__ == "__main__":
    main()
