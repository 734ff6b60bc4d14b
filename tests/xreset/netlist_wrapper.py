#!/usr/bin/env python3
"""Netlist copy, vector-port wrapper and SDF copy for the Icarus benches of bsync."""

import re
import sys

ESCAPED = re.compile(r"\\(\S+)")


def plain(name):
    # Icarus splits SDF instance names at every dot and reads brackets as indices, so
    # every escaped name becomes a simple identifier, in the netlist and the SDF alike.
    return re.sub(r"[^A-Za-z0-9_$]", "$", name)


def wrap(netlist, copy, wrapper):
    text = open(netlist).read()

    # Top module of the netlist
    start = re.search(r"^module\s+bsync\s*\(", text, re.M)
    if not start:
        sys.exit(f"{netlist}: no module bsync")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]

    # Port bits by name
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?"
                             r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;", re.M)
    for match in declaration.finditer(body):
        direction, _, msb, lsb, name = match.groups()
        bit = re.fullmatch(r"\\([A-Za-z_][A-Za-z0-9_]*)\[(\d+)\]", name)
        if bit:
            base, index = bit.group(1), int(bit.group(2))
            entry = ports.setdefault(base, {"direction": direction, "bits": set(), "vector": None})
            entry["bits"].add(index)
        elif msb is not None:
            ports[name] = {"direction": direction, "bits": set(), "vector": (int(msb), int(lsb))}
        else:
            ports[name] = {"direction": direction, "bits": set(), "vector": None}
    if not ports:
        sys.exit(f"{netlist}: no ports found in module bsync")

    # Simple names, which must stay distinct
    names = {}
    for escaped in set(ESCAPED.findall(text)):
        names.setdefault(plain(escaped), set()).add(escaped)
    clashes = [sorted(group) for group in names.values() if len(group) > 1]
    if clashes:
        sys.exit(f"{netlist}: escaped names that map to one simple name, e.g. {clashes[0]}")
    renamed = ESCAPED.sub(lambda match: plain(match.group(1)), text)
    start = re.search(r"^module\s+bsync\s*\(", renamed, re.M)
    with open(copy, "w") as handle:
        handle.write(renamed[:start.start()])
        handle.write("module bsync_gates (")
        handle.write(renamed[start.end():])

    lines = ["// Vector-port wrapper around the bsync netlist", "", "`timescale 1ps/1fs", "",
             "module bsync ("]
    order = sorted(ports)
    for position, name in enumerate(order):
        entry = ports[name]
        width = ""
        if entry["bits"]:
            width = f"[{max(entry['bits'])}:0] "
        elif entry["vector"]:
            width = f"[{entry['vector'][0]}:{entry['vector'][1]}] "
        comma = "," if position < len(order) - 1 else ""
        lines.append(f"  {entry['direction']} wire {width}{name}{comma}")
    lines += [");", "", "  bsync_gates u_gates ("]
    connections = []
    for name in order:
        entry = ports[name]
        if entry["bits"]:
            for index in sorted(entry["bits"]):
                connections.append(f"    .{plain(f'{name}[{index}]')} ({name}[{index}])")
        else:
            connections.append(f"    .{name} ({name})")
    lines.append(",\n".join(connections))
    lines += ["  );", "",
              "  string sdf_file;",
              "",
              "  initial begin",
              '    if ($value$plusargs("sdf=%s", sdf_file)) begin',
              "      $sdf_annotate(sdf_file, u_gates);",
              "    end",
              "  end",
              "",
              "endmodule", ""]
    with open(wrapper, "w") as handle:
        handle.write("\n".join(lines))


IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) ((?:\([^()]*\)\s*)+)\)")
CONDITIONAL = re.compile(r"\s*\(COND [^\n]*\n\s*(\(IOPATH [^\n]*\))\)\n")


def largest(first, second):
    """Larger of two SDF values such as (1.0::2.0), per field; () where neither has one."""
    fields = []
    for a, b in zip((first[1:-1] or "::").split(":"), (second[1:-1] or "::").split(":")):
        numbers = [float(x) for x in (a, b) if x.strip()]
        fields.append(f"{max(numbers):.4f}" if numbers else "")
    return "(" + ":".join(fields) + ")" if any(fields) else "()"


def plain_delays(match):
    """A cell's DELAY block with its COND entries folded into plain IOPATH entries."""
    block = match.group(0)
    plain = {}
    for entry in IOPATH.finditer(CONDITIONAL.sub("\n", block)):
        plain[entry.group(1, 2)] = entry.group(0)
    folded = {}
    for condition in CONDITIONAL.finditer(block):
        entry = IOPATH.fullmatch(condition.group(1))
        pins = entry.group(1, 2)
        if pins in plain:
            continue
        values = re.findall(r"\([^()]*\)", entry.group(3))
        if len(values) == 1:
            values = values * 2
        if pins in folded:
            values = [largest(a, b) for a, b in zip(folded[pins], values)]
        folded[pins] = values
    body = CONDITIONAL.sub("\n", block)
    extra = "".join(f"    (IOPATH {a} {b} {' '.join(values)})\n" for (a, b), values in folded.items())
    if extra:
        body = re.sub(r"\n(\s*\)\n\s*\))$", lambda end: "\n" + extra + end.group(1), body)
    body = re.sub(r"\n\s*\n", "\n", body)
    if not re.search(r"\((IOPATH|INTERCONNECT) ", body):
        return ""
    return body


def clock_insertion(blocks, moved):
    """Largest delay from a clock source to each listed register's active clock edge.

    moved gives each register its clock pin, the source pin and the stages as
    INSTANCE:IN:OUT, in order from the source.
    """
    stages = {stage.split(":")[0] for path in moved.values() for stage in path[2:]}
    delays = {}
    kinds = {}
    wires = {}
    for block in blocks:
        name = re.search(r"\(INSTANCE\s*([^()\s]*)\)", block).group(1)
        if name == "":
            for entry in re.finditer(r"\(INTERCONNECT (\S+) (\S+) (\([^()]*\)) ?(\([^()]*\))?", block):
                if entry.group(2).rpartition(".")[0] in stages | set(moved):
                    wires[entry.group(1, 2)] = entry.group(3, 4)
        elif name in stages or name in moved:
            kinds[name] = re.search(r'\(CELLTYPE "([^"]*)"\)', block).group(1)
            for entry in re.finditer(r"\n\s*\(IOPATH (\S+) (\S+) (\([^()]*\)) ?(\([^()]*\))?", block):
                delays[(name,) + entry.group(1, 2)] = entry.group(3, 4)

    def largest(values, rise):
        value = values[0] if rise or values[1] is None else values[1]
        numbers = [float(x) for x in value.strip("()").split(":") if x.strip()]
        if not numbers:
            sys.exit(f"clock path delay without a value: {values}")
        return max(numbers)

    insertion = {}
    for register, (pin, source, *path) in moved.items():
        if register not in kinds:
            sys.exit(f"no delays for {register} in the SDF")
        rise = not re.match(r"(DFFL|SDFL|DLL)", kinds[register])
        total = 0.0
        load = f"{register}.{pin}"
        for stage in reversed(path):
            name, in_pin, out_pin = stage.split(":")
            driver = f"{name}.{out_pin}"
            if (driver, load) not in wires or (name, in_pin, out_pin) not in delays:
                sys.exit(f"no delay for the clock path {driver} to {load} in the SDF")
            total += largest(wires[(driver, load)], rise) + largest(delays[(name, in_pin, out_pin)], rise)
            if re.match(r"(INV|CKINV)", kinds[name]):
                rise = not rise
            elif not re.match(r"(BUF|HB|ICG)", kinds[name]):
                sys.exit(f"clock path cell {name} of type {kinds[name]} is neither buffer, inverter nor gate")
            load = f"{name}.{in_pin}"
        if (source, load) not in wires:
            sys.exit(f"no delay for the clock path {source} to {load} in the SDF")
        insertion[register] = total + largest(wires[(source, load)], rise)
    return insertion


def translate_sdf(source, copy, cell_list=None):
    """SDF copy whose instance names follow the netlist copy (divider '.')."""
    text = open(source).read()
    if not re.search(r"\(DIVIDER\s+\.\s*\)", text):
        sys.exit(f"{source}: the SDF must use '.' as its divider")

    # An instance path is split at unescaped dots. Every part but a pin name after the
    # last dot is an instance of the flat netlist.
    def path(match):
        parts = re.split(r"(?<!\\)\.", match.group(0))
        names = [re.sub(r"\\(.)", r"\1", part) for part in parts]
        return ".".join(plain(name) for name in names)

    def statement(match):
        keyword, body = match.group(1), match.group(2)
        return f"({keyword} " + re.sub(r"(?:\\.|[^\s()])+", path, body)

    text = re.sub(r"\((INSTANCE|INTERCONNECT)\s+([^()]*)", statement, text)

    # Cells kept
    # Icarus did not finish loading a netlist's worth of SDF in 38 minutes. With a cell
    # list, only the listed cells and the wires into their pins stay, and all else counts
    # as zero delay. A listed register with a clock path moves that path's delay into its
    # clock-to-output delay, and the wire into its clock pin goes.
    wanted = None
    if cell_list is not None:
        lines = [line.split() for line in open(cell_list) if line.strip()]
        wanted = {words[0] for words in lines}
        moved = {words[0]: words[1:] for words in lines if len(words) > 1}
        head, *blocks = re.split(r"(?=\n \(CELL\n)", text.rstrip().removesuffix(")").rstrip())
        insertion = clock_insertion(blocks, moved)
        kept = []
        wires = 0
        for block in blocks:
            name = re.search(r"\(INSTANCE\s*([^()\s]*)\)", block).group(1)
            if name == "":
                lines = []
                for line in block.splitlines(keepends=True):
                    words = line.split()
                    if words[:1] == ["(INTERCONNECT"]:
                        load, _, pin = words[2].rpartition(".")
                        if load not in wanted or (load in moved and pin == moved[load][0]):
                            continue
                        wires += 1
                    lines.append(line)
                kept.append("".join(lines))
            elif name in moved:
                pin = moved[name][0]
                kept.append(re.sub(rf"\(IOPATH (?:\((?:posedge|negedge) {pin}\)|{pin}) \S+ [^\n]*",
                                   lambda entry: re.sub(r"-?\d+\.\d+", lambda value:
                                                        f"{float(value.group(0)) + insertion[name]:.4f}",
                                                        entry.group(0)), block))
            elif name in wanted:
                kept.append(block)
        text = head + "".join(kept) + "\n)\n"
        for name, delay in sorted(insertion.items()):
            print(f"netlist_wrapper: {delay:.4f} ps of clock tree added to the outputs of {name}")

    # Top cell
    # The netlist copy renames the top module, and Icarus drops a cell whose type does
    # not match its scope, which takes every wire delay with it.
    text = re.sub(r'\(CELLTYPE\s+"bsync"\)', '(CELLTYPE "bsync_gates")', text)

    # Conditional delays and timing checks
    # The Icarus SDF parser stops at the first COND with an operator in it, which leaves
    # every later cell without delays, and Icarus runs no timing checks. Each cell keeps
    # its plain IOPATH entries, and a path that has only conditional ones gets a plain
    # entry with the largest of their values. Icarus puts a plain entry on every
    # conditional path of the model between the same pins.
    text = re.sub(r"\n\s*\(TIMINGCHECK\n(?:\s+\((?:SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|"
                  r"RECREM|WIDTH|PERIOD)\b[^\n]*\n)*\s*\)(?=\n)", "", text)
    text = re.sub(r"\(DELAY\n\s*\(ABSOLUTE\n(?:[^\n]*\n)*?\s*\)\n\s*\)", plain_delays, text)
    text = re.sub(r"\n\s*\(CELL\n\s*\(CELLTYPE [^\n]*\n\s*\(INSTANCE[^\n]*\n\s*\)(?=\n)", "", text)
    left = re.search(r"\((COND|TIMINGCHECK)\b", text)
    if left:
        line = text.count("\n", 0, left.start()) + 1
        sys.exit(f"{copy}: {left.group(1)} left at line {line} of the copy")

    # Listed cells without delays
    if wanted is not None:
        found = set(re.findall(r"\(INSTANCE\s+([^()\s]+)\)", text))
        missing = sorted(wanted - found)
        if missing:
            sys.exit(f"{copy}: {len(missing)} listed cells have no delays, e.g. {missing[0]}")
        print(f"netlist_wrapper: {len(found)} cells and {wires} interconnect entries kept in {copy}")
    with open(copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    if len(sys.argv) in (4, 5) and sys.argv[1] == "--sdf":
        translate_sdf(*sys.argv[2:])
    elif len(sys.argv) == 4:
        wrap(*sys.argv[1:])
    else:
        sys.exit("usage: netlist_wrapper.py NETLIST COPY WRAPPER | --sdf SDF COPY [CELL_LIST]")
