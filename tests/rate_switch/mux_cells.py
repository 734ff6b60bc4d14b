#!/usr/bin/env python3
"""Cells of a bsync netlist that set the figures of the rate-switch run.

Usage: mux_cells.py NETLIST COMBINING_CELL OUT MODELS...

NETLIST is the netlist copy with simple names, COMBINING_CELL the instance that drives
the measured mux output, MODELS the Verilog of the kit cells and macros. OUT gets one
instance name a line, and for a register in core_clk its clock pin and clock path from
the combining gate as SOURCE.PIN INSTANCE:IN:OUT...

The cells are found by walking the netlist back from the combining gate:
- clock paths, from a clock pin back through buffers, inverters, test muxes and the
  clock pin of a clock gate, to a port or to the combining gate itself
- the side gates, their enable and test-enable logic, and the synchronizer flops with
  the gates between them, back through the data, scan-enable and asynchronous set and
  reset pins of every flop whose clock does not come through the combining gate
- the registers in core_clk that end the select cone and the logic on their
  asynchronous set and reset pins, but not their clock paths (see below)

Scan inputs are not followed, since the run holds scan_en low.
"""

import re
import sys

CLOCK_PIN = "CLK"
ASYNC_PINS = ("SETN", "RESETN")
SCAN_IN = "SI"


def models(paths):
    """Output pins of each module of the model files, and the modules with delays."""
    outputs = {}
    timed = set()
    for path in paths:
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", open(path).read(), re.M | re.S):
            names = set()
            for group in re.findall(r"\boutput\b([^;()]*?)(?=;|\)|\b(?:input|output|inout)\b)",
                                    match.group(0)):
                group = re.sub(r"\[[^\]]*\]|\b(?:reg|wire|logic)\b", " ", group)
                names |= set(re.findall(r"\w+", group))
            outputs[match.group(1)] = names
            if re.search(r"\bspecify\b[^;]*?[=*]>", match.group(0), re.S):
                timed.add(match.group(1))
    return outputs, timed


def instances(path):
    """Cell type and pin connections of each instance of module bsync_gates."""
    text = open(path).read()
    start = re.search(r"^module\s+bsync_gates\s*\(", text, re.M)
    if not start:
        sys.exit(f"{path}: no module bsync_gates")
    body = text[start.end():text.index("endmodule", start.end())]
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+([\w$]+)\s*\(((?:\s*\.\w+\s*\([^()]*\)\s*,?)*)\s*\);",
                             body, re.M):
        kind, name, pins = match.groups()
        cells[name] = (kind, {pin: [bit.strip() for bit in net.strip(" {}\n").split(",")]
                              for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins)})
    if not cells:
        sys.exit(f"{path}: no instances found in module bsync_gates")
    return cells


def main(netlist, combining, out, *model_files):
    outputs, timed = models(model_files)
    cells = instances(netlist)
    if combining not in cells:
        sys.exit(f"mux_cells: no instance {combining} in {netlist}")

    # Net drivers
    drivers = {}
    for name, (kind, pins) in cells.items():
        if kind not in outputs:
            sys.exit(f"mux_cells: no kit model for {kind} of {name}")
        for pin, nets in pins.items():
            if pin in outputs[kind]:
                for net in nets:
                    drivers[net] = name

    def is_gate(name):
        return "GCLK" in outputs[cells[name][0]]

    def is_register(name):
        return CLOCK_PIN in cells[name][1] and not is_gate(name)

    def inputs(name, skip=()):
        kind, pins = cells[name]
        return [net for pin, nets in pins.items() if pin not in outputs[kind] and pin not in skip
                for net in nets if net]

    kept = set()
    ports = set()

    # Clock paths
    # Returns whether the path comes through the combining gate.
    clock_seen = {}

    def clock_path(net):
        if net not in drivers:
            ports.add(net)
            return False
        name = drivers[net]
        if name == combining:
            return True
        if name in clock_seen:
            return clock_seen[name]
        clock_seen[name] = False
        kept.add(name)
        if is_gate(name):
            through = clock_path(cells[name][1][CLOCK_PIN][0])
        elif is_register(name):
            through = False
        else:
            through = any([clock_path(net) for net in inputs(name)])
        clock_seen[name] = through
        return through

    # Enable and select logic
    data_seen = set()
    core_registers = set()

    def data_path(net):
        if net not in drivers:
            ports.add(net)
            return
        name = drivers[net]
        if name in data_seen or name == combining:
            return
        data_seen.add(name)
        kept.add(name)
        pins = cells[name][1]
        if is_gate(name):
            clock_path(pins[CLOCK_PIN][0])
            for net in inputs(name, skip=(CLOCK_PIN,)):
                data_path(net)
        elif is_register(name):
            in_core_clk = clock_path(pins[CLOCK_PIN][0])
            if in_core_clk:
                core_registers.add(name)
            for pin in ASYNC_PINS:
                for net in pins.get(pin, []):
                    data_path(net)
            if not in_core_clk:
                for net in inputs(name, skip=(CLOCK_PIN, SCAN_IN) + ASYNC_PINS):
                    data_path(net)
        else:
            for net in inputs(name):
                data_path(net)

    kept.add(combining)
    for net in inputs(combining):
        data_path(net)

    # Clock ports reached
    missing = {"rx_clk25", "rx_clk12", "scan_clk"} - ports
    if missing:
        sys.exit(f"mux_cells: the walk from {combining} does not reach {', '.join(sorted(missing))}")

    # Registers in core_clk
    # Their clock tree stays at zero delay like the rest of the core_clk domain, and its
    # delay from the combining gate is listed for adding to their clock-to-output delay.
    # A delayed clock on them alone would take data that zero-delay logic launched at the
    # same core_clk edge, a hold race that only this partial annotation has.
    tree = {name for name, through in clock_seen.items() if through} - data_seen
    kept -= tree
    paths = {}
    for name in sorted(core_registers):
        stages = []
        pin = CLOCK_PIN
        load = name
        while True:
            net = cells[load][1][pin][0]
            driver = drivers[net]
            kind, pins = cells[driver]
            out_pin = next(p for p, nets in pins.items() if p in outputs[kind] and net in nets)
            if driver == combining:
                paths[name] = f"{CLOCK_PIN} {driver}.{out_pin} " + " ".join(reversed(stages))
                break
            if is_gate(driver):
                pin = CLOCK_PIN
            else:
                pin = next(p for p, nets in pins.items() if p not in outputs[kind] and nets
                           and (drivers.get(nets[0]) == combining or clock_seen.get(drivers.get(nets[0]))))
            stages.append(f"{driver}:{pin}:{out_pin}")
            load = driver

    # Tie cells have no delays to annotate
    kept = {name for name in kept if cells[name][0] in timed}
    with open(out, "w") as handle:
        handle.write("".join(f"{name} {paths[name]}\n" if name in paths else f"{name}\n"
                             for name in sorted(kept)))
    kinds = {}
    for name in kept:
        kind = re.sub(r"_ASAP7_75t_\w+$", "", cells[name][0])
        kinds[kind] = kinds.get(kind, 0) + 1
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    print(f"mux_cells: {len(kept)} cells ({summary}), ports {', '.join(sorted(ports))}; "
          f"clock tree delay moved to the outputs of {', '.join(sorted(paths))}")


if __name__ == "__main__":
    if len(sys.argv) < 5:
        sys.exit(__doc__.split("\n\n")[1])
    main(*sys.argv[1:])
