#!/usr/bin/env python3
"""Cell count of bsync by unit and by the stage that added the cells.

Usage: size_report.py SYNTH_NETLIST FINAL_NETLIST

Registers and the cells that synthesis names after a register belong to the
unit of their hierarchical name. Every other synthesized cell belongs to the
unit of the first named cell in its fanout, found breadth first, so a unit
counts the logic of its own register inputs. Cells that only the final
netlist has are sorted by the name prefix that the stage creating them
gives. Physical-only cells (taps, fill, decap) are left out, as in the
placed-cell count.
"""

import collections
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
KIT = ("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp)")

# Stage of a cell that synthesis did not make, by name prefix
ADDED = [
    ("hold repair", re.compile(r"^hold")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clknet|clock_|cts|delaybuf)")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("slew and load repair", re.compile(r"^(load_slew|wire|max_cap|max_length|split)")),
    ("setup repair", re.compile(r"^(rebuffer|clone|gate_sizing|sizing)")),
]


def read_cells(path):
    """Standard-cell instances: name to (master, [(pin, net)])."""
    text = open(path).read()
    cells = {}
    for match in STATEMENT.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout") or not master.endswith(KIT):
            continue
        cells[name.lstrip("\\")] = (master, PIN.findall(body))
    return cells


def unit_of(name):
    match = re.match(r"^(u_[a-z0-9_]+)\.", name)
    return match.group(1) if match else None


def attribute(cells):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins:
            if not net:
                continue
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                loads[net].append(name)
    units = {name: unit_of(name) for name in cells}
    units = {name: unit for name, unit in units.items() if unit}
    # Breadth first from the named cells backwards, one level a pass
    frontier = list(units)
    while frontier:
        following = []
        for name in frontier:
            for pin, net in cells[name][1]:
                if pin in OUTPUTS or net not in drivers:
                    continue
                source = drivers[net]
                if source not in units:
                    units[source] = units[name]
                    following.append(source)
        frontier = following
    return units


def main():
    synth = read_cells(sys.argv[1])
    final = read_cells(sys.argv[2])
    synth = {n: c for n, c in synth.items() if not PHYSICAL.match(c[0])}
    final = {n: c for n, c in final.items() if not PHYSICAL.match(c[0])}
    units = attribute(synth)

    by_unit = collections.Counter(units.get(name, "top level") for name in synth)
    print(f"synthesized cells {len(synth)}")
    for unit, count in sorted(by_unit.items(), key=lambda item: -item[1]):
        print(f"  {unit:<20} {count:>7}")

    kept = sum(1 for name in final if name in synth)
    added = collections.Counter()
    for name in final:
        if name in synth:
            continue
        for stage, pattern in ADDED:
            if pattern.match(name):
                added[stage] += 1
                break
        else:
            added["other"] += 1
    print(f"final cells {len(final)}")
    print(f"  {'from synthesis':<20} {kept:>7} ({len(synth) - kept} removed or renamed)")
    for stage, count in sorted(added.items(), key=lambda item: -item[1]):
        print(f"  {stage:<20} {count:>7}")


if __name__ == "__main__":
    main()
