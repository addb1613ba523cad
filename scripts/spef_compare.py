#!/usr/bin/env python3
"""Compares two extractions of one routed level, net by net.

Reads two SPEF files of the same design and prints, over the nets that both
name, the median and mean ratio of the second file's total capacitance and of
its summed resistance to the first's. Fails on a file it can't read, a line
it can't parse, units other than PF and OHM, or fewer than nine nets in ten
in common.
"""
import argparse
import re
import statistics
import sys

NAME = re.compile(r"^(\*\d+)\s+(\S+)$")


def load(path):
    nets = {}
    names = {}
    current = None
    section = None
    units = {}
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if text.startswith("*C_UNIT") or text.startswith("*R_UNIT"):
                key, scale, unit = text.split()
                units[key] = (float(scale), unit)
                continue
            if text == "*NAME_MAP":
                section = "map"
                continue
            if section == "map":
                match = NAME.match(text)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                section = None
            if text == "*PORTS":
                section = "ports"
                continue
            if section == "ports" and not text.startswith("*D_NET"):
                if len(text.split()) < 2:
                    sys.exit(f"{path}:{number}: can't parse {text!r}")
                continue
            if text.startswith("*D_NET"):
                fields = text.split()
                if len(fields) != 3:
                    sys.exit(f"{path}:{number}: can't parse {text!r}")
                current = names.get(fields[1], fields[1])
                nets[current] = [float(fields[2]), 0.0]
                section = None
            elif text.startswith("*END"):
                current = None
                section = None
            elif current is not None and text in ("*CONN", "*CAP", "*RES"):
                section = text
            elif current is not None and section == "*RES":
                fields = text.split()
                if len(fields) != 4:
                    sys.exit(f"{path}:{number}: can't parse {text!r}")
                nets[current][1] += float(fields[3])
            elif current is not None and section == "*CAP":
                if len(text.split()) not in (3, 4):
                    sys.exit(f"{path}:{number}: can't parse {text!r}")
            elif current is not None and section == "*CONN":
                continue
            elif not text.startswith("*"):
                sys.exit(f"{path}:{number}: can't parse {text!r}")
    if units.get("*C_UNIT") != (1.0, "PF") or units.get("*R_UNIT") != (1.0, "OHM"):
        sys.exit(f"{path}: expected units of 1 PF and 1 OHM, found {units}")
    if not nets:
        sys.exit(f"{path}: no nets")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="SPEF that the ratios divide by")
    parser.add_argument("other", help="SPEF whose values are divided")
    args = parser.parse_args()

    reference = load(args.reference)
    other = load(args.other)
    common = sorted(set(reference) & set(other))
    if len(common) < 0.9 * max(len(reference), len(other)):
        sys.exit(f"only {len(common)} nets in common of {len(reference)} and {len(other)}: "
                 "the files are of different designs")
    caps = [other[n][0] / reference[n][0] for n in common if reference[n][0] > 0]
    resistances = [other[n][1] / reference[n][1] for n in common if reference[n][1] > 0]
    if not caps or not resistances:
        sys.exit("no net with capacitance and resistance in both files")
    print(f"reference {args.reference}: {len(reference)} nets")
    print(f"other     {args.other}: {len(other)} nets, {len(common)} in common")
    print(f"capacitance ratio: median {statistics.median(caps):.4f}, mean {statistics.mean(caps):.4f} over {len(caps)} nets")
    print(f"resistance ratio:  median {statistics.median(resistances):.4f}, mean {statistics.mean(resistances):.4f} over {len(resistances)} nets")


if __name__ == "__main__":
    main()
