#!/usr/bin/env python3
# ======================================================================
# macro_power.py
# Idle memory port power from typical Liberty
# ======================================================================

import argparse
import csv
import re
import sys

CORE_MHZ = 120.0
PIXEL_MHZ = 74.25

# Each port at full activity: (port, access, clock in MHz). The share of the power window in which a
# port is idle comes from the measured access shares (make register-activity).
PORTS = {
    "RM_IHPSG13_2P_512x32_c2_bm_bist": [
        ("A", "write", PIXEL_MHZ),
        ("B", "read", CORE_MHZ),
    ],
    "RM_IHPSG13_1P_512x64_c2_bm_bist": [
        ("A", "read", CORE_MHZ),
    ],
    "RM_IHPSG13_1P_512x32_c2_bm_bist": [
        ("A", "read", CORE_MHZ),
    ],
    "RM_IHPSG13_1P_256x32_c2_bm_bist": [
        ("A", "read", CORE_MHZ),
    ],
}


def fail(message):
    print(f"macro power: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------
# Clock pin access energy
# ----------------------------------------------------------------------

def access_energy(text, port):
    """Energy in pJ of a read and a write on the port's clock pin (rise_power, 1 uW/MHz)."""
    start = re.search(rf"\bpin\s*\(\s*{port}_CLK\s*\)\s*\{{", text)
    if not start:
        fail(f"no pin {port}_CLK")
    depth = 0
    for index in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            body = text[start.end():index]
            break
    else:
        fail(f"pin {port}_CLK is not closed")
    energies = {}
    for when, rise in re.findall(r'when\s*:\s*"([^"]*)"\s*;\s*rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*([-0-9.eE]+)\s*\)', body):
        terms = {term.strip() for term in when.split("&")}
        enabled = f"{port}_MEN" in terms
        write = f"{port}_WEN" in terms
        read = f"{port}_REN" in terms
        if enabled and write and not read:
            energies["write"] = float(rise)
        elif enabled and read and not write:
            energies["read"] = float(rise)
    for access in ("read", "write"):
        if access not in energies:
            fail(f"pin {port}_CLK has no internal_power for a {access} alone")
    return energies


def idle_shares(path):
    """Mean idle share of each macro kind's port over its instances, from the access shares."""
    shares = {}
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        fail(f"{path} has no ports")
    for row in rows:
        try:
            access = float(row["access_power"])
        except (KeyError, TypeError, ValueError):
            fail(f"{path}: no access share in {row}")
        if not 0.0 <= access <= 1.0:
            fail(f"{path}: access share {access} of {row['instance']} port {row['port']} out of range")
        shares.setdefault((row["macro"], row["port"]), []).append(1.0 - access)
    return {key: sum(values) / len(values) for key, values in shares.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("shares", help="memory ports' access shares in the power window (memory_ports.csv)")
    parser.add_argument("liberty", nargs="+", help="typical corner Liberty of each memory kind")
    args = parser.parse_args()

    idle_by_port = idle_shares(args.shares)
    seen = set()
    lines = []
    print(f"{'macro':34s} {'port':4s} {'access':6s} {'pJ':>8s} {'MHz':>7s} {'full mW':>8s} {'idle':>6s} {'added mW':>9s}")
    for path in args.liberty:
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        if not match:
            fail(f"{path} has no cell")
        macro = match.group(1)
        if "_typ_" not in path:
            fail(f"{path} is not a typical corner view")
        if macro not in PORTS:
            fail(f"{macro} has no port entry")
        if not re.search(r'internal_power\s*unit\s*:\s*"1e-12 \* J/toggle', text):
            fail(f"{path} does not give internal power in pJ a toggle")
        total = 0.0
        for port, access, clock_mhz in PORTS[macro]:
            if (macro, port) not in idle_by_port:
                fail(f"no measured access share for {macro} port {port}")
            idle = idle_by_port[(macro, port)]
            energy = access_energy(text, port)[access]
            full = energy * clock_mhz / 1000.0
            added = full * idle
            total += added
            print(f"{macro:34s} {port:4s} {access:6s} {energy:8.4f} {clock_mhz:7.2f} {full:8.3f} {idle:6.4f} {added:9.3f}")
        lines.append(f"macro_mw.{macro} = {total:.2f}")
        seen.add(macro)

    missing = set(PORTS) - seen
    if missing:
        fail("no Liberty for " + ", ".join(sorted(missing)))

    print()
    print("[power]")
    print("# Each port at full activity in the cycles that the power window leaves it idle, from typical Liberty")
    for line in lines:
        print(line)


if __name__ == "__main__":
    main()
