#!/usr/bin/env python3
"""Scan chain trace of a bsync netlist, and the judgement of a shift simulation against it."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

LEF_DIR = Path("/opt/orfs/flow/platforms/asap7/lef")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
LOCKUP = re.compile(r"^DLLx\w+_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF([HL])x\w+_ASAP7_75t_\w+$")
SCAN_OUT = re.compile(r"scan_out\[\d+\]")

# Bench timing, as fractions of the scan_clk period: scan_in changes at 0, scan_clk
# rises at 1/4 and falls at 3/4, and scan_out is sampled at 19/20.
RISE = 0.25
FALL = 0.75
SAMPLE = 0.95


def output_pins():
    outputs = {}
    for lef in LEF_DIR.glob("*.lef"):
        macro = None
        pin = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs.setdefault(macro, set()).add(pin)
    return outputs


def next_edge(time, edge):
    phase = RISE if edge == "H" else FALL
    return math.floor(time - phase) + 1 + phase


class Tracer:
    def __init__(self, design):
        self.design = design
        outputs = output_pins()
        self.outputs = outputs
        self.sinks = {}
        for name, (cell, pins) in design.instances.items():
            for pin, net in pins.items():
                if isinstance(net, str) and pin not in outputs.get(cell, ()):
                    self.sinks.setdefault(net, []).append((name, pin))
        for target, source in design.assigns:
            self.sinks.setdefault(source, []).append((None, target))

    def reach(self, net):
        """Scan inputs and output ports that a net reaches through buffers, inverters and lockup latches."""
        found = []
        pending = [(net, 0, [])]
        seen = set()
        while pending:
            net, inversions, cells = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            # Other output ports are functional loads of the flop, not chain ends
            if self.design.ports.get(net) == "output" and SCAN_OUT.fullmatch(net):
                found.append(("port", net, inversions, cells))
            for name, pin in self.sinks.get(net, []):
                if name is None:
                    pending.append((pin, inversions, cells))
                    continue
                cell, pins = self.design.instances[name]
                if pin == "SI" and SCAN_FLOP.match(cell):
                    found.append(("flop", name, inversions, cells))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    output = pins.get("Y")
                    if isinstance(output, str):
                        pending.append((output, inversions + bool(INVERTER.match(cell)),
                                        cells + [name]))
                elif pin == "D" and LOCKUP.match(cell):
                    output = pins.get("Q")
                    if isinstance(output, str):
                        pending.append((output, inversions, cells + [name]))
        return found

    def functional_successor(self, flop):
        """The one scan flop whose D a flop's QN reaches through at most three gates, or None."""
        found = set()
        pending = [(self.design.instances[flop][1].get("QN"), 0)]
        seen = set()
        while pending:
            net, depth = pending.pop()
            if not isinstance(net, str) or net in seen:
                continue
            seen.add(net)
            if self.design.ports.get(net) == "output":
                return None
            for name, pin in self.sinks.get(net, []):
                if name is None:
                    pending.append((pin, depth))
                    continue
                cell, pins = self.design.instances[name]
                if SCAN_FLOP.match(cell):
                    if pin == "D":
                        found.add(name)
                    elif pin != "SI":
                        return None
                    continue
                outputs = [net for pin, net in pins.items() if pin in self.outputs.get(cell, ())]
                if depth >= 3 or len(outputs) != 1:
                    return None
                pending.append((outputs[0], depth + 1))
        return found.pop() if len(found) == 1 else None


def trace(args):
    design = netlist.Netlist(args.netlist)
    tracer = Tracer(design)
    chain_count = len([p for p in design.ports if re.fullmatch(r"scan_in\[\d+\]", p)])
    sync_pattern = re.compile(args.sync_first)
    problems = []
    chains = []
    on_chain = set()
    synchronizers = 0
    for chain in range(chain_count):
        flops = []
        inversions = 0
        gates = 0
        lockups = 0
        end = None
        net = f"scan_in[{chain}]"
        while True:
            targets = tracer.reach(net)
            where = f"after {flops[-1]}" if flops else f"from scan_in[{chain}]"
            if not targets:
                problems.append(f"chain {chain}: broken {where}, the net reaches no scan input or scan_out")
                break
            if len(targets) > 1:
                listed = ", ".join(t[1] for t in targets[:4])
                problems.append(f"chain {chain}: fork {where}, the net reaches {len(targets)} scan inputs or ports ({listed})")
                break
            kind, name, inverted, cells = targets[0]
            inversions += inverted
            latches = sum(1 for cell in cells if LOCKUP.match(design.instances[cell][0]))
            lockups += latches
            gates += len(cells) - latches
            if kind == "port":
                end = name
                if name != f"scan_out[{chain}]":
                    problems.append(f"chain {chain}: ends on {name}")
                break
            if name in on_chain:
                problems.append(f"chain {chain}: {name} is reached twice")
                break
            on_chain.add(name)
            flops.append(name)
            inversions += 1
            net = design.instances[name][1].get("QN")
            if not isinstance(net, str):
                problems.append(f"chain {chain}: {name} has no QN net")
                break

        # A synchronizer's first stage must be followed on its chain by the flop that it
        # feeds, its second stage, so that its output reaches that flop alone.
        for position, name in enumerate(flops):
            if not sync_pattern.fullmatch(name):
                continue
            second = tracer.functional_successor(name)
            if position == len(flops) - 1:
                problems.append(f"chain {chain}: ends on the synchronizer first stage {name}")
            elif second is None:
                problems.append(f"chain {chain}: synchronizer first stage {name} feeds no single second stage")
            elif flops[position + 1] != second:
                problems.append(f"chain {chain}: synchronizer first stage {name} is followed by "
                                f"{flops[position + 1]}, not by its second stage {second}")
            else:
                synchronizers += 1

        # Latency in scan_clk cycles under the bench's timing
        time = 0.0
        edges = []
        for name in flops:
            edge = SCAN_FLOP.match(design.instances[name][0]).group(1)
            edges.append(edge)
            time = next_edge(time, edge)
        sample = 0
        while sample + SAMPLE < time:
            sample += 1
        chains.append({"chain": chain, "flops": flops, "falling": edges.count("L"),
                       "inversions": inversions, "buffers": gates, "lockups": lockups, "end": end,
                       "latency": sample + 1, "complete": end == f"scan_out[{chain}]"})

    scan_flops = sorted(n for n, (cell, _) in design.instances.items() if SCAN_FLOP.match(cell))
    off_chain = [n for n in scan_flops if n not in on_chain]
    if off_chain:
        problems.append(f"{len(off_chain)} of {len(scan_flops)} scan flops are on no chain, for example {off_chain[0]}")

    # The stitcher's report, where it is not newer than the netlist
    if args.chains and Path(args.chains).exists():
        if Path(args.chains).stat().st_mtime > Path(args.reference).stat().st_mtime:
            print(f"scan_shift: {args.chains} is newer than the checkpoint, not compared")
        else:
            listed = {}
            for line in Path(args.chains).read_text().splitlines():
                words = line.split()
                if len(words) == 3 and not line.startswith("#"):
                    listed.setdefault(int(words[0]), []).append(words[2])
            for entry in chains:
                expected = listed.get(entry["chain"], [])
                if expected != entry["flops"]:
                    where = next((p for p, (a, b) in enumerate(zip(expected, entry["flops"])) if a != b),
                                 min(len(expected), len(entry["flops"])))
                    problems.append(f"chain {entry['chain']}: {args.chains} lists {len(expected)} flops, the netlist "
                                    f"has {len(entry['flops'])}, first difference at position {where}")
            print(f"scan_shift: chain order compared with {args.chains}")

    for entry in chains:
        polarity = "inverting" if entry["inversions"] % 2 else "non-inverting"
        print(f"chain {entry['chain']:2d}: {len(entry['flops']):4d} flops ({entry['falling']} falling-edge), "
              f"{entry['buffers']} buffers, {entry['lockups']} lockup latches, {entry['inversions']} inversions ({polarity}), "
              f"latency {entry['latency']} cycles, ends at {entry['end']}")
    print(f"scan_shift: {len(on_chain)} of {len(scan_flops)} scan flops on {chain_count} chains, "
          f"{synchronizers} synchronizer first stages followed by their second stage")
    Path(args.output).write_text(json.dumps({"chains": chains, "problems": problems}, indent=1))
    for problem in problems:
        print(f"FAIL {problem}")
    if chain_count == 0:
        print("FAIL the netlist has no scan_in port")
        return 1
    return 1 if problems else 0


def judge(args):
    traced = json.loads(Path(args.trace).read_text())
    # Words are printed in binary, bit 15 first. An unknown output bit (x or z) never matches.
    shifted_in = []
    shifted_out = []
    for line in Path(args.log).read_text().splitlines():
        words = line.split()
        if words[:1] != ["SHIFT"] or words[1:2] == ["DONE"]:
            continue
        if len(words) != 4 or len(words[2]) != 16 or len(words[3]) != 16 or set(words[2]) - set("01"):
            print(f"FAIL unparsed line in {args.log}: {line}")
            return 1
        shifted_in.append(words[2][::-1])
        shifted_out.append(words[3][::-1].lower())
    if not shifted_in:
        print("FAIL the simulation printed no shift cycles")
        return 1
    if "SHIFT DONE" not in Path(args.log).read_text():
        print("FAIL the simulation did not finish")
        return 1
    cycles = len(shifted_in)
    failed = False
    for entry in traced["chains"]:
        chain = entry["chain"]
        bits_in = [int(word[chain]) for word in shifted_in]
        bits_out = [int(word[chain]) if word[chain] in "01" else None for word in shifted_out]
        delay = entry["latency"] - 1
        invert = entry["inversions"] % 2
        compared = cycles - delay
        if not entry["complete"]:
            print(f"chain {chain:2d}: not complete, not compared")
            failed = True
            continue
        if compared < args.min_bits:
            print(f"FAIL chain {chain}: {compared} bits compared, fewer than {args.min_bits}")
            failed = True
            continue
        wrong = [k for k in range(compared) if bits_out[k + delay] != bits_in[k] ^ invert]
        if not wrong:
            print(f"chain {chain:2d}: {compared} bits shifted through {entry['latency']} cycles, "
                  f"{'inverted' if invert else 'not inverted'}, all correct")
            continue
        failed = True
        best = None
        for trial in range(0, cycles - args.min_bits):
            for polarity in (0, 1):
                errors = sum(bits_out[k + trial] != bits_in[k] ^ polarity for k in range(cycles - trial))
                if best is None or errors < best[0]:
                    best = (errors, trial + 1, polarity)
        print(f"FAIL chain {chain}: {len(wrong)} of {compared} bits wrong, first at scan_in bit {wrong[0]}; "
              f"expected latency {entry['latency']} {'inverted' if invert else 'not inverted'}, best fit "
              f"latency {best[1]} {'inverted' if best[2] else 'not inverted'} with {best[0]} wrong")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace_args = commands.add_parser("trace")
    trace_args.add_argument("netlist")
    trace_args.add_argument("output")
    trace_args.add_argument("--reference", help="checkpoint that the netlist came from")
    trace_args.add_argument("--chains", help="stitcher's chain report to compare with")
    trace_args.add_argument("--sync-first", default=r".*sync.*\.stage\[0\]_reg",
                            help="regular expression of synchronizer first stages")
    judge_args = commands.add_parser("judge")
    judge_args.add_argument("trace")
    judge_args.add_argument("log")
    judge_args.add_argument("--min-bits", type=int, default=256)
    args = parser.parse_args()
    if args.command == "trace" and args.reference is None:
        args.reference = args.netlist
    sys.exit(trace(args) if args.command == "trace" else judge(args))


if __name__ == "__main__":
    main()
