#!/usr/bin/env python3
"""Reader for the flat Verilog netlists that OpenROAD writes, and a vector-port wrapper."""

import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield "id", escaped
        elif name is not None:
            yield "id", name
        elif constant is not None:
            yield "const", constant
        elif number is not None:
            yield "num", number
        else:
            yield "sym", symbol


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.vectors = set()
        self.instances = {}
        self.assigns = []
        text = Path(path).read_text()
        text = re.sub(r"//.*$", "", text, flags=re.M)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        start = re.search(r"^\s*module\s", text, flags=re.M)
        end = text.find("endmodule")
        if start is None or end < 0:
            raise SystemExit(f"netlist: no module in {path}")
        header_end = text.index(";", start.end())
        for statement in text[header_end + 1:end].split(";"):
            self._statement(list(tokens(statement)))

    def _statement(self, items):
        if not items:
            return
        kind, word = items[0]
        if word in ("input", "output", "inout"):
            names = [value for k, value in items[1:] if k == "id"]
            width = self._range(items)
            for name in names:
                if width is None:
                    self.ports[name] = word
                else:
                    self.vectors.add(name)
                    for bit in range(width[1], width[0] + 1):
                        self.ports[f"{name}[{bit}]"] = word
            return
        if word in ("wire", "supply0", "supply1", "tri"):
            return
        if word == "assign":
            values = [value for k, value in items[1:] if k in ("id", "const")]
            if len(values) == 2:
                self.assigns.append((values[0], values[1]))
            return
        cell = word
        instance = items[1][1]
        pins = {}
        position = 2
        while position < len(items):
            if items[position] == ("sym", ".") and position + 2 < len(items):
                pin = items[position + 1][1]
                depth = 0
                nets = []
                position += 2
                while position < len(items):
                    k, value = items[position]
                    if (k, value) == ("sym", "("):
                        depth += 1
                    elif (k, value) == ("sym", ")"):
                        depth -= 1
                        if depth == 0:
                            break
                    elif k in ("id", "const"):
                        nets.append(value)
                    position += 1
                pins[pin] = nets[0] if len(nets) == 1 else (nets or None)
            position += 1
        self.instances[instance] = (cell, pins)

    @staticmethod
    def _range(items):
        values = [value for k, value in items]
        if "[" in values:
            first = values.index("[")
            return int(values[first + 1]), int(values[first + 3])
        return None


def write_wrapper(source, netlist_out, wrapper_out, inner="bsync_gates"):
    """Rename the netlist's top and wrap it in a module of the same name with vector ports."""
    text = Path(source).read_text()
    match = re.search(r"^\s*module\s+(\w+)", text, flags=re.M)
    top = match.group(1)
    text = text[:match.start(1)] + inner + text[match.end(1):]
    Path(netlist_out).write_text(text)

    netlist = Netlist(netlist_out)
    ports = netlist.ports
    groups = {}
    for name, direction in ports.items():
        bus = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (bus.group(1), int(bus.group(2))) if bus else (name, None)
        groups.setdefault(base, [direction, []])[1].append(bit)
    lines = [f"// Vector ports for the netlist of {top}", f"module {top} ("]
    declarations = []
    for base, (direction, bits) in groups.items():
        kind = "input  wire" if direction == "input" else "output wire"
        if bits == [None]:
            declarations.append(f"  {kind} {base}")
        else:
            if sorted(bits) != list(range(len(bits))):
                raise SystemExit(f"netlist: port {base} has bits {sorted(bits)}")
            declarations.append(f"  {kind} [{len(bits) - 1}:0] {base}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    # Bus ports connect whole; bit-blasted ones bit by bit, by escaped name
    connections = [f"    .{base} ({base})" for base in groups if base in netlist.vectors]
    for name in ports:
        bus = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if bus and bus.group(1) in netlist.vectors:
            continue
        signal = f"{bus.group(1)}[{bus.group(2)}]" if bus else name
        connections.append(f"    .\\{name} ({signal})")
    lines.append(f"  {inner} gates (\n" + ",\n".join(connections) + "\n  );")
    lines.append("endmodule")
    Path(wrapper_out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    if len(sys.argv) != 5 or sys.argv[1] != "wrapper":
        raise SystemExit("usage: netlist.py wrapper NETLIST NETLIST_OUT WRAPPER_OUT")
    write_wrapper(sys.argv[2], sys.argv[3], sys.argv[4])
