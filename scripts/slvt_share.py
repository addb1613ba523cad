#!/usr/bin/env python3
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM))\s+\S+\s*\(", re.M)
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)", re.I)
USAGE = "usage: slvt_share.py TOP_NETLIST SLICE_NETLIST [--copies=N] [--limit=PCT]"


def count(path):
    text = open(path).read()
    counts = {}
    for match in CELL.finditer(text):
        if PHYSICAL.match(match.group(1)):
            continue
        flavour = match.group(2)
        counts[flavour] = counts.get(flavour, 0) + 1
    if not counts:
        sys.exit(f"no kit cells found in {path}")
    return counts


def main(argv):
    args = [a for a in argv if not a.startswith("--")]
    options = dict(a[2:].split("=", 1) for a in argv if a.startswith("--"))
    if len(args) != 2:
        sys.exit(USAGE)
    copies = int(options.get("copies", "8"))
    limit = float(options.get("limit", "35"))

    top = count(args[0])
    slice_counts = count(args[1])
    total = {}
    for flavour in set(top) | set(slice_counts):
        total[flavour] = top.get(flavour, 0) + copies * slice_counts.get(flavour, 0)
    cells = sum(total.values())
    share = 100.0 * total.get("SL", 0) / cells

    for name, counts, factor in (("top", top, 1), ("slice", slice_counts, copies)):
        line = ", ".join(f"{k} {v}" for k, v in sorted(counts.items()))
        print(f"{name}: {line} (counted {factor} times)")
    print(f"cells {cells}, SLVT {total.get('SL', 0)}, share {share:.2f}% (limit {limit:g}%)")
    if share > limit:
        print("SLVT SHARE FAIL")
        return 1
    print("SLVT SHARE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
