#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

BLOCK = re.compile(r"^\s*(module|primitive)\s+(\w+)\b.*?^\s*(endmodule|endprimitive)\b", re.M | re.S)
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", re.M)
FLAVOURS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="folder of the kit's Verilog models")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    # RVT MODELS
    modules = {}
    primitives = {}
    for path in sorted(pathlib.Path(args.models).glob("asap7sc7p5t_*.v")):
        for match in BLOCK.finditer(path.read_text()):
            kind, name = match.group(1), match.group(2)
            table = modules if kind == "module" else primitives
            table.setdefault(name, match.group(0).strip())

    # CELLS IN USE
    used = set()
    for netlist in args.netlists:
        used.update(CELL.findall(pathlib.Path(netlist).read_text()))

    # The kit ships models of its RVT cells only, so LVT and SLVT cells become renamed copies.
    lines = ["`timescale 1ns/10ps", ""]
    lines.extend(text + "\n" for text in primitives.values())
    missing = []
    for cell in sorted(used):
        base, flavour = cell.rsplit("_", 1)
        twin = base + "_R"
        if twin not in modules:
            missing.append(cell)
            continue
        text = modules[twin]
        if flavour != "R":
            text = re.sub(r"\b%s\b" % re.escape(twin), cell, text, count=1)
        lines.append(text + "\n")

    # Physical cells have no ports and no model in the kit's functional files.
    for cell in list(missing):
        if re.match(r"(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_", cell):
            lines.append("module %s;\nendmodule\n" % cell)
            missing.remove(cell)
    if missing:
        sys.exit("no model for: " + " ".join(sorted(missing)))

    pathlib.Path(args.out).write_text("\n".join(lines))
    print("%d cell models written to %s" % (len(used), args.out))


if __name__ == "__main__":
    main()
