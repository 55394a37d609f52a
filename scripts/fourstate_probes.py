#!/usr/bin/env python3
# ======================================================================
# fourstate_probes.py
# Output nets of the control registers' flops
# ======================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def fail(message):
    print(f"fourstate probes: {message}")
    sys.exit(1)


def read_registers(path):
    registers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 2 or not fields[1].isdigit() or int(fields[1]) == 0:
                fail(f"{path}:{number}: expected a register and its width")
            registers.append((fields[0], int(fields[1])))
    if not registers:
        fail(f"{path} lists no register")
    return registers


def read_flops(path):
    flops = {}
    with open(path) as handle:
        text = handle.read()
    for cell, name, pins in INSTANCE.findall(text):
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        if "Q" not in connections and "Q_N" not in connections:
            continue
        # Synthesis appends the flop's kind after a dollar sign
        base = name.lstrip("\\").split("$", 1)[0]
        flops.setdefault(base, []).append((cell, name, connections))
    if not flops:
        fail(f"{path} holds no flop")
    return flops


def reference(net):
    # An escaped name ends at white space, which the hierarchical reference must keep
    return f"dut.{net} " if net.startswith("\\") else f"dut.{net}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("registers")
    parser.add_argument("output")
    args = parser.parse_args()

    registers = read_registers(args.registers)
    flops = read_flops(args.netlist)

    probes = []
    for register, width in registers:
        pattern = re.compile(re.escape(register) + r"(\[(\d+)\])?")
        bits = []
        for base, entries in flops.items():
            match = pattern.fullmatch(base)
            if not match:
                continue
            for cell, name, connections in entries:
                net = connections.get("Q") or connections.get("Q_N")
                if not net:
                    fail(f"flop {name} ({cell}) drives no net")
                bits.append((int(match.group(2) or 0), base, net))
        if not bits:
            fail(f"no flop of {register} in {args.netlist}")
        bits.sort()
        indices = [index for index, _, _ in bits]
        if indices != list(range(width)):
            fail(f"{register} has flops for bits {indices}, expected {width} bits")
        print(f"fourstate probes: {register}: {width} {'flop' if width == 1 else 'flops'}")
        probes += bits

    with open(args.output, "w") as handle:
        handle.write("// Written by scripts/fourstate_probes.py from " + args.netlist + "\n")
        for _, base, net in probes:
            handle.write(f'expect_known("{base}", {reference(net)});\n')
    print(f"fourstate probes: {len(probes)} flops of {len(registers)} registers")


if __name__ == "__main__":
    main()
