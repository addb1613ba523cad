#!/usr/bin/env python3
import argparse
import sys

from scan_chains import BUFFER, INVERTER, parse
from scan_fault import replace_pin

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "L", "H", "rd_out"}
DEPTH = 3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    module = parse([args.netlist])[args.module]
    drivers = {}
    loads = {}
    for cell, instance, pins in module.instances:
        for pin, bits in pins.items():
            for net in bits:
                if pin in OUTPUT_PINS:
                    drivers[net] = (cell, instance, pin, pins)
                else:
                    loads.setdefault(net, []).append((cell, instance, pin, pins))

    # RESET TREE
    # Polarity 0 marks a net that is low in reset, like the port.
    polarity = {args.reset: 0}
    pending = [args.reset]
    while pending:
        net = pending.pop()
        for cell, instance, pin, pins in loads.get(net, []):
            if pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                output = pins["Y"][0]
                if output not in polarity:
                    polarity[output] = polarity[net] ^ (1 if INVERTER.match(cell) else 0)
                    pending.append(output)

    # FLOP BEHIND THE PORT
    net = args.port
    while True:
        if net not in drivers:
            sys.exit("no driver found for %s" % net)
        cell, instance, pin, pins = drivers[net]
        if pin in ("Q", "QN"):
            break
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            sys.exit("%s is driven by %s %s, not through buffers by a flop" % (args.port, cell, instance))
        net = pins["A"][0]
    flop = instance

    # RESET PINS IN THE D CONE
    # Synthesis folds the synchronous reset into the gates ahead of D. Tying their inputs from
    # the reset tree to the inactive level leaves the flop's function without its reset term.
    # Only gates that feed this flop alone are touched, up to three levels deep.
    ties = []
    frontier = [(pins["D"][0], 0)]
    while frontier:
        net, depth = frontier.pop()
        if net not in drivers or depth >= DEPTH:
            continue
        cell, instance, pin, pins = drivers[net]
        if pin not in ("Y",) or len(loads.get(net, [])) != 1:
            continue
        for input_pin, bits in pins.items():
            if input_pin in OUTPUT_PINS or len(bits) != 1:
                continue
            if bits[0] in polarity:
                ties.append((instance, input_pin, "1'b0" if polarity[bits[0]] else "1'b1"))
            else:
                frontier.append((bits[0], depth + 1))
    if not ties:
        sys.exit("no reset input found ahead of %s" % flop)

    text = open(args.netlist).read()
    for instance, pin, level in ties:
        text, old = replace_pin(text, instance, pin, level)
        print("%s.%s tied to %s (was %s)" % (instance, pin, level, old))
    with open(args.out, "w") as handle:
        handle.write(text)
    print("%s, behind %s, has no reset" % (flop, args.port))


if __name__ == "__main__":
    main()
