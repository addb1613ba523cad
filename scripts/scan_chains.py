#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_")
LATCH = re.compile(r"D[HL]Lx\d+_ASAP7_75t_")
BUFFER = re.compile(r"(BUFx\d+f?|HB\d+xp67)_ASAP7_75t_")
INVERTER = re.compile(r"INVx\d+_ASAP7_75t_")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)


# NETLIST PARSING
def split_pins(text):
    """Split '.A(x), .B({y, z})' into (pin, connection) pairs."""
    pins = []
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return pins
        open_paren = text.index("(", start)
        name = text[start + 1:open_paren].strip()
        depth = 0
        index = open_paren
        while True:
            character = text[index]
            if character == "\\":
                while not text[index].isspace():
                    index += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        pins.append((name, text[open_paren + 1:index].strip()))
        position = index + 1


def split_bits(connection):
    """Bits of a connection, most significant first."""
    connection = connection.strip()
    if connection.startswith("{"):
        inner = connection[1:connection.rindex("}")]
        return [part.strip() for part in inner.split(",") if part.strip()]
    return [connection] if connection else []


def normal(net):
    net = net.strip()
    if net.startswith("\\"):
        return net.split()[0]
    return re.sub(r"\s+", "", net)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name: (direction, msb, lsb)
        self.instances = []      # (cell, name, {pin: [bits, msb first]})
        self.assigns = []        # (target, source)


def parse(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
            module = Module(match.group(1))
            for statement in match.group(3).split(";"):
                statement = statement.strip()
                if not statement:
                    continue
                declaration = DECLARATION.match(statement)
                if declaration:
                    if declaration.group(1) == "wire":
                        continue
                    msb = int(declaration.group(3)) if declaration.group(2) else None
                    lsb = int(declaration.group(4)) if declaration.group(2) else None
                    for name in declaration.group(5).split(","):
                        module.ports[normal(name)] = (declaration.group(1), msb, lsb)
                    continue
                if statement.startswith("assign"):
                    target, source = statement[len("assign"):].split("=", 1)
                    module.assigns.append((normal(target), normal(source)))
                    continue
                instance = INSTANCE.match(statement)
                if not instance:
                    sys.exit("cannot read statement in %s: %s" % (module.name, statement[:120]))
                pins = {pin: [normal(bit) for bit in split_bits(connection)]
                        for pin, connection in split_pins(instance.group(3))}
                module.instances.append((instance.group(1), normal(instance.group(2)), pins))
            modules[module.name] = module
    return modules


def port_bits(module, name):
    """Bit names of a port, most significant first."""
    direction, msb, lsb = module.ports[name]
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]


# CHAIN TRACING
class Chains:
    def __init__(self, modules, name):
        self.modules = modules
        self.module = modules[name]
        self.loads = defaultdict(list)
        for cell, instance, pins in self.module.instances:
            for pin, bits in pins.items():
                for position, net in enumerate(bits):
                    self.loads[net].append((cell, instance, pin, position, pins))
        for target, source in self.module.assigns:
            self.loads[source].append(("assign", target, "A", 0, {"Y": [target]}))
        self.sub_chains = {}

    def sub_trace(self, cell):
        if cell not in self.sub_chains:
            self.sub_chains[cell] = Chains(self.modules, cell).trace()
        return self.sub_chains[cell]

    def sinks(self, net, inverted, seen, path):
        """Scan elements that a net reaches through buffers and inverters."""
        found = []
        for cell, instance, pin, position, pins in self.loads.get(net, []):
            if cell == "assign" or (pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell))):
                output = pins["Y"][0]
                if output in seen:
                    continue
                seen.add(output)
                flip = 1 if INVERTER.match(cell) else 0
                found += self.sinks(output, inverted ^ flip, seen, path + [instance])
            elif pin == "SI" and SCAN_FLOP.match(cell):
                found.append(("flop", cell, instance, pins, inverted, path))
            elif pin == "D" and LATCH.match(cell):
                found.append(("latch", cell, instance, pins, inverted, path))
            elif cell in self.modules and pin == "scan_in":
                found.append(("block", cell, instance, pins, inverted, path, position))
        for bit in self.out_ports:
            if bit == net:
                found.append(("port", None, bit, None, inverted, path))
        return found

    def trace(self):
        module = self.module
        self.out_ports = set(port_bits(module, "scan_out"))
        flops = {instance for cell, instance, pins in module.instances if SCAN_FLOP.match(cell)}
        chained = set()
        errors = []
        result = []
        inputs = list(reversed(port_bits(module, "scan_in")))
        for chain, start in enumerate(inputs):
            length = 0
            inversions = 0
            latches = 0
            repair = 0
            order = []
            net = start
            visited = set()
            end = None
            while True:
                found = self.sinks(net, 0, {net}, [])
                if len(found) != 1:
                    errors.append("chain %d: net %s reaches %d scan elements (%s)" % (
                        chain, net, len(found), ", ".join(item[2] for item in found[:4])))
                    break
                kind, cell, instance, pins, inverted, path = found[0][:6]
                inversions += inverted
                repair += len(path)
                if kind == "port":
                    end = instance
                    break
                if instance in visited:
                    errors.append("chain %d: loops back to %s" % (chain, instance))
                    break
                visited.add(instance)
                if kind == "flop":
                    length += 1
                    inversions += 1
                    order.append(instance)
                    chained.add(instance)
                    if cell.startswith("SDFL"):
                        errors.append("chain %d: falling-edge flop %s" % (chain, instance))
                    net = pins["QN"][0]
                elif kind == "latch":
                    latches += 1
                    order.append(instance)
                    net = pins["Q"][0]
                else:
                    position = found[0][6]
                    width = len(pins["scan_in"])
                    bit = width - 1 - position
                    inner = self.sub_trace(cell)["chains"][bit]
                    length += inner["length"]
                    inversions += inner["inversions"]
                    latches += inner["latches"]
                    repair += inner["repair"]
                    order.append("%s/scan_%d" % (instance, bit))
                    net = pins["scan_out"][width - 1 - bit]
            expected_end = "scan_out[%d]" % chain if len(inputs) > 1 else "scan_out"
            if end is not None and end != expected_end:
                errors.append("chain %d: ends at %s" % (chain, end))
            result.append({"chain": chain, "length": length, "inversions": inversions,
                           "latches": latches, "repair": repair, "end": end, "order": order})
        blocks = [(cell, instance) for cell, instance, pins in module.instances if cell in self.modules]
        unchained = sorted(flops - chained)
        if unchained:
            errors.append("%d scan flops on no chain (%s ...)" % (len(unchained), ", ".join(unchained[:3])))
        total = len(flops) + sum(self.sub_trace(cell)["flops"] for cell, _ in blocks)
        for cell in self.sub_chains:
            errors += ["%s: %s" % (cell, error) for error in self.sub_chains[cell]["errors"]]
        return {"module": module.name, "chains": result, "flops": total, "errors": errors}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--plusargs", required=True, help="file for the bench's plusargs")
    parser.add_argument("--report", required=True, help="JSON with each chain's order")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = parse(args.netlists)
    traced = Chains(modules, args.top).trace()

    plusargs = ["+chains=%d" % len(traced["chains"])]
    for item in traced["chains"]:
        plusargs.append("+length%d=%d" % (item["chain"], item["length"]))
        plusargs.append("+invert%d=%d" % (item["chain"], item["inversions"] % 2))
        print("chain %2d: %5d flops, %2d latches, %3d repair buffers and inverters, %s" % (
            item["chain"], item["length"], item["latches"], item["repair"],
            "inverting" if item["inversions"] % 2 else "non-inverting"))
    print("%d scan flops in %s, %d on chains" % (
        traced["flops"], args.top, sum(item["length"] for item in traced["chains"])))
    with open(args.plusargs, "w") as handle:
        handle.write(" ".join(plusargs) + "\n")
    with open(args.report, "w") as handle:
        json.dump(traced, handle, indent=1)

    for error in traced["errors"]:
        print("FAIL " + error)
    if traced["errors"]:
        sys.exit(1)
    print("PASS every scan flop of %s lies on one of its %d chains" % (args.top, len(traced["chains"])))


if __name__ == "__main__":
    main()
