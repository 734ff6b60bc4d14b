#!/usr/bin/env python3
"""Copy of a netlist with the test enable of root clock gates tied high.

With no gate named, every root gate of ROOT_GATES is held open; with names, only those.
"""

import re
import sys
from pathlib import Path

ROOT_GATES = ["u_gate_in", "u_gate_search", "u_gate_rewind", "u_gate_syn"]


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: root_gates_open.py NETLIST COPY [GATE ...]")
    gates = sys.argv[3:] or ROOT_GATES
    for gate in gates:
        if gate not in ROOT_GATES:
            raise SystemExit(f"root_gates_open: {gate} is not a root gate ({', '.join(ROOT_GATES)})")
    text = Path(sys.argv[1]).read_text()

    # Clock gate statements whose instance names the root gates, with the
    # copies that the clock tree stage makes for further regions (u_cell_region_N)
    found = []
    for gate in gates:
        pattern = re.compile(r"^\s*ICG\w+\s+\\?u_clocks\." + gate + r"\.u_cell(_region_\d+)?\s*\(.*?\);", re.M | re.S)
        matches = list(pattern.finditer(text))
        if not any(match.group(1) is None for match in matches):
            raise SystemExit(f"root_gates_open: no clock gate u_clocks.{gate}.u_cell")
        for match in reversed(matches):
            statement, count = re.subn(r"\.SE\s*\([^)]*\)", ".SE(1'b1)", match.group(0))
            if count != 1:
                raise SystemExit(f"root_gates_open: a clock gate of u_clocks.{gate} has {count} SE connections")
            text = text[:match.start()] + statement + text[match.end():]
        found.append(f"{gate} ({len(matches)} gates)")
    Path(sys.argv[2]).write_text(text)
    print(f"root_gates_open: SE tied high on {', '.join(found)}")


if __name__ == "__main__":
    main()
