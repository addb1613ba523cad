#!/usr/bin/env python3
"""Counts the cells of each level by kind, from synthesis to the routed netlist.

For each level given as NAME=SYNTH_NETLIST,ROUTED_NETLIST, prints the cell
count of both netlists by kind (the cell name without drive strength and
threshold flavour), the eight kinds that changed most between them, and, on the
synthesized netlist, how many inverters read a flop's inverted output and how
many AO32 gates drive a flop's data pin and how many of those read that
flop's own output, as an enable does, and, on the routed netlist, where the
chain of delay cells and buffers behind each delay cell ends. Fillers and tap cells are counted
apart, since the placed count leaves them out. Fails on a netlist without any
kit cell, or on an instance line it can't read.
"""
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+(\S+)\s*\((.*?)\);", re.M | re.S)
KIND = re.compile(r"^(.+?)(x\d+\w*|xp\d+)?_ASAP7_75t_(?:R|L|SL)$")
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PHYSICAL = ("FILLER", "FILLERxp5", "TAPCELL", "DECAP")
MACRO = re.compile(r"^\s*(fakeram_\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
MACRO_PIN = re.compile(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}


def read(path):
    text = open(path).read()
    cells = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        kind = KIND.match(cell)
        if not kind:
            sys.exit(f"{path}: can't read the cell {cell} of {name}")
        cells.append((kind.group(1) if not cell.startswith("FILLERxp5") else "FILLERxp5",
                      dict(PIN.findall(body))))
    if not cells:
        sys.exit(f"{path}: no kit cell")
    return cells


def sram_inputs(path):
    nets = set()
    for match in MACRO.finditer(open(path).read()):
        for pin, value in MACRO_PIN.findall(match.group(3)):
            if pin == "rd_out":
                continue
            for net in value.strip("{}").split(","):
                nets.add(net.strip())
    return nets


def delay_cell_ends(cells, srams):
    # SRAM inputs first, then scan inputs, flop data pins and other pins
    sinks = collections.defaultdict(list)
    for kind, pins in cells:
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                sinks[net].append((kind, pin, pins))
    ends = collections.Counter()
    for kind, pins in cells:
        if not kind.startswith("HB"):
            continue
        found = set()
        pending = [pins.get("Y")]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            if net in srams:
                found.add("SRAM inputs")
            for sink_kind, pin, sink_pins in sinks.get(net, []):
                if sink_kind.startswith("HB") or sink_kind.startswith("BUF"):
                    pending.append(sink_pins.get("Y"))
                elif pin == "SI":
                    found.add("scan inputs")
                elif pin == "D":
                    found.add("flop data pins")
                else:
                    found.add("other pins")
        for end in ("SRAM inputs", "scan inputs", "flop data pins", "other pins"):
            if end in found:
                ends[end] += 1
                break
        else:
            ends["ports"] += 1
    return ends


def physical(kind):
    return kind in PHYSICAL or kind.startswith("TAPCELL") or kind.startswith("DECAP")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: cell_breakdown.py NAME=SYNTH_NETLIST,ROUTED_NETLIST ...")
    for argument in sys.argv[1:]:
        name, paths = argument.split("=", 1)
        synth_path, routed_path = paths.split(",")
        synth = read(synth_path)
        routed = read(routed_path)
        before = collections.Counter(kind for kind, _ in synth)
        after = collections.Counter(kind for kind, _ in routed)
        placed = sum(n for kind, n in after.items() if not physical(kind))
        print(f"== {name}")
        print(f"synthesized {sum(before.values())}, routed {sum(after.values())} "
              f"of which {placed} logic and buffers, {sum(after.values()) - placed} fillers and taps")
        for kind, count in before.most_common(6):
            print(f"  synthesized {kind:10s} {count:7d}")
        changed = {k: after[k] - before[k] for k in set(before) | set(after) if after[k] != before[k]}
        logic = [(kind, delta) for kind, delta in changed.items() if not physical(kind)]
        for kind, delta in sorted(logic, key=lambda item: -abs(item[1]))[:8]:
            print(f"  routed      {kind:10s} {before[kind]:7d} -> {after[kind]:7d} ({delta:+d})")
        outputs = set()
        flop_of_data = {}
        for kind, pins in synth:
            if kind.startswith("DFF"):
                outputs.add(pins.get("QN"))
                flop_of_data[pins.get("D")] = pins.get("QN")
        outputs.discard(None)
        inverted = {pins.get("A"): pins.get("Y") for kind, pins in synth if kind == "INV"}
        inverters = sum(1 for kind, pins in synth if kind == "INV" and pins.get("A") in outputs)
        muxes = 0
        holding = 0
        for kind, pins in synth:
            if kind == "AO32" and pins.get("Y") in flop_of_data:
                muxes += 1
                own = flop_of_data[pins.get("Y")]
                inputs = [pins.get(pin) for pin in ("A1", "A2", "A3", "B1", "B2")]
                if own in inputs or inverted.get(own) in inputs:
                    holding += 1
        print(f"  synthesized: {inverters} inverters read a flop's QN; {muxes} AO32 drive a flop's D, "
              f"{holding} of them reading that flop's own output")
        ends = delay_cell_ends(routed, sram_inputs(routed_path))
        print(f"  routed: {sum(ends.values())} delay cells, by where their chain ends: "
              + ", ".join(f"{count} at {end}" for end, count in ends.most_common()))


if __name__ == "__main__":
    main()
