#!/usr/bin/env python3
import argparse
import json
import re
import sys


def instance_span(text, name):
    match = re.search(r"\s%s\s+\(" % re.escape(name), text)
    if not match:
        sys.exit("instance %s not found" % name)
    end = text.index(");", match.end())
    return match.start(), end


def replace_pin(text, name, pin, connection):
    start, end = instance_span(text, name)
    body = text[start:end]
    match = re.search(r"\.%s\((\\\S+\s|[^)]*)\)" % pin, body)
    if not match:
        sys.exit("pin %s of %s not found" % (pin, name))
    old = match.group(1).strip()
    body = body[:match.start()] + ".%s(%s)" % (pin, connection) + body[match.end():]
    return text[:start] + body + text[end:], old


def middle_flop(chain):
    flops = [name for name in chain["order"] if "/scan_" not in name and "lockup" not in name]
    if not flops:
        sys.exit("chain %d has no flop of its own" % chain["chain"])
    return flops[len(flops) // 2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["swap", "cut", "reset"],
                        help="swap the scan inputs of two flops in the middle of chains 0 and 1, "
                             "cut the scan input of the middle flop of chain 0, "
                             "or tie rst_n low inside the module so that capture loads reset values")
    parser.add_argument("--report", required=True, help="chain report of the unchanged netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.netlist).read()
    chains = json.load(open(args.report))["chains"]
    header = re.search(r"\bmodule\s+%s\b" % re.escape(args.module), text)
    if not header:
        sys.exit("module %s not found" % args.module)
    module_end = text.index("endmodule", header.end())
    before, body, after = text[:header.start()], text[header.start():module_end], text[module_end:]

    if args.mode == "swap":
        first = middle_flop(chains[0])
        second = middle_flop(chains[1])
        body, first_net = replace_pin(body, first, "SI", "SCAN_SWAP_PLACEHOLDER")
        body, second_net = replace_pin(body, second, "SI", first_net)
        body = body.replace("SCAN_SWAP_PLACEHOLDER", second_net)
        print("scan inputs of %s (chain 0) and %s (chain 1) swapped" % (first, second))
    elif args.mode == "cut":
        flop = middle_flop(chains[0])
        body, net = replace_pin(body, flop, "SI", "1'b0")
        print("scan input of %s (chain 0) cut from %s and tied low" % (flop, net))
    else:
        body, count = re.subn(r"\(\s*rst_n\s*\)", "(1'b0)", body)
        if count == 0:
            sys.exit("no pin on rst_n in %s" % args.module)
        print("every pin on rst_n of %s tied low (%d)" % (args.module, count))

    with open(args.out, "w") as handle:
        handle.write(before + body + after)


if __name__ == "__main__":
    main()
