#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist from scan_in[i] to
scan_out[i], through repeaters, lockup latches and the chains of
instantiated modules, and write each chain's flop count as plusargs
(+len<i>=<n>) for the shift bench. Exits 1 if a chain does not reach its own
output or a scan flop is on no chain."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdf")
LOCKUP = re.compile(r"sg13g2_dll")
REPEATER = re.compile(r"sg13g2_(buf_|dlygate|inv_)")
TOKEN = re.compile(r"\s*(?://[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+)|(\S))", re.S)


def lex(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, char = match.groups()
        if escaped:
            yield escaped[1:]
        elif word or number or char:
            yield word or number or char


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.insts = []
        self.assigns = []


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as text:
            items = list(lex(text.read()))
        position = 0
        module = None
        while position < len(items):
            item = items[position]
            if item == "module":
                module = Module(items[position + 1])
                modules[module.name] = module
                position = items.index(";", position) + 1
            elif item == "endmodule":
                module = None
                position += 1
            elif item in ("input", "output", "inout", "wire"):
                end = items.index(";", position)
                words = items[position + 1:end]
                width = None
                if words and words[0] == "[":
                    width = (int(words[1]), int(words[3]))
                    words = words[5:]
                for name in words:
                    if name == ",":
                        continue
                    if item != "wire":
                        module.ports[name] = item
                    if width:
                        module.widths[name] = width
                position = end + 1
            elif item == "assign":
                end = items.index(";", position)
                equal = items.index("=", position)
                module.assigns.append((bits(module, items[position + 1:equal]),
                                       bits(module, items[equal + 1:end])))
                position = end + 1
            elif module is not None and re.match(r"[A-Za-z_]", item) and items[position + 2] == "(":
                cell, inst = item, items[position + 1]
                position += 3
                pins = {}
                while items[position] != ")":
                    if items[position] == ".":
                        pin = items[position + 1]
                        depth, start = 0, position + 3
                        position += 2
                        while True:
                            if items[position] == "(":
                                depth += 1
                            elif items[position] == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            position += 1
                        pins[pin] = items[start:position]
                    position += 1
                module.insts.append((cell, inst, pins))
                position += 2
            else:
                position += 1
    return modules


def bits(module, expr):
    """The single-bit nets of an expression, most significant first."""
    expr = [item for item in expr if item not in ("{", "}")]
    found = []
    position = 0
    while position < len(expr):
        item = expr[position]
        if item == ",":
            position += 1
            continue
        if position + 1 < len(expr) and expr[position + 1] == "[":
            if expr[position + 3] == ":":
                high, low = int(expr[position + 2]), int(expr[position + 4])
                step = -1 if high >= low else 1
                found += [f"{item}[{index}]" for index in range(high, low + step, step)]
                position += 6
            else:
                found.append(f"{item}[{expr[position + 2]}]")
                position += 4
            continue
        if item in module.widths:
            high, low = module.widths[item]
            step = -1 if high >= low else 1
            found += [f"{item}[{index}]" for index in range(high, low + step, step)]
        else:
            found.append(item)
        position += 1
    return found


class Design:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.pin_net = {}
        self.lengths = {}
        self.flops = {}

    def index(self, name):
        if name in self.loads:
            return
        module = self.modules[name]
        loads, pin_net = {}, {}
        for cell, inst, pins in module.insts:
            width = self.modules[cell].widths if cell in self.modules else {}
            for pin, expr in pins.items():
                nets = bits(module, expr)
                if pin in width:
                    high, low = width[pin]
                    keys = [f"{pin}[{index}]" for index in range(max(high, low), min(high, low) - 1, -1)]
                else:
                    keys = [pin] * len(nets)
                for key, net in zip(keys, nets):
                    pin_net[(inst, key)] = net
                    loads.setdefault(net, []).append((cell, inst, key))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                loads.setdefault(source, []).append(("assign", target, ""))
        self.loads[name], self.pin_net[name] = loads, pin_net

    def flop_count(self, name):
        if name not in self.flops:
            count = 0
            for cell, _, _ in self.modules[name].insts:
                if SCAN_FLOP.match(cell):
                    count += 1
                elif cell in self.modules:
                    count += self.flop_count(cell)
            self.flops[name] = count
        return self.flops[name]

    def next_step(self, name, net):
        """The scan elements that a net first reaches through repeaters and
        assigns, each with whether an odd number of inverters lies between."""
        loads = self.loads[name]
        frontier = [(net, False)]
        for _ in range(32):
            found, following = [], []
            for item, inverted in frontier:
                if re.fullmatch(r"scan_out\[\d+\]", item) and self.modules[name].ports.get("scan_out"):
                    found.append(("out", item, None, inverted))
                for cell, inst, pin in loads.get(item, []):
                    if cell == "assign":
                        following.append((inst, inverted))
                    elif pin == "SCD" and SCAN_FLOP.match(cell):
                        found.append(("flop", inst, "Q", inverted))
                    elif pin == "D" and LOCKUP.match(cell):
                        found.append(("lockup", inst, "Q", inverted))
                    elif pin == "A" and REPEATER.match(cell):
                        inverting = cell.startswith("sg13g2_inv_")
                        following.append((self.pin_net[name].get((inst, "Y" if inverting else "X")),
                                          inverted != inverting))
                    elif cell in self.modules and pin.startswith("scan_in["):
                        found.append(("module", inst, (cell, int(pin[8:-1])), inverted))
            if found:
                return found
            frontier = [entry for entry in following if entry[0]]
            if not frontier:
                return []
        return []

    def trace(self, name, chain):
        """(flop count, end port, faults) of the chain from scan_in[chain]."""
        self.index(name)
        key = (name, chain)
        if key in self.lengths:
            return self.lengths[key]
        net, count, faults, seen = f"scan_in[{chain}]", 0, [], set()
        end = None
        while net and net not in seen:
            seen.add(net)
            steps = self.next_step(name, net)
            if len(steps) != 1:
                faults.append(f"{name} chain {chain}: {len(steps)} scan loads on net {net}")
                break
            kind, inst, detail, inverted = steps[0]
            if inverted:
                faults.append(f"{name} chain {chain}: the scan data is inverted before {inst}")
            if kind == "out":
                end = inst
                break
            if kind == "module":
                cell, inner = detail
                inner_count, inner_end, inner_faults = self.trace(cell, inner)
                count += inner_count
                faults += inner_faults
                if inner_end != f"scan_out[{inner}]":
                    break
                net = self.pin_net[name].get((inst, f"scan_out[{inner}]"))
                continue
            if kind == "flop":
                count += 1
            net = self.pin_net[name].get((inst, detail))
        if end != f"scan_out[{chain}]":
            faults.append(f"{name} chain {chain}: ends at {end or 'no output'}")
        self.lengths[key] = (count, end, faults)
        return self.lengths[key]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("-o", "--output", required=True, help="plusargs file")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = parse(args.netlists)
    design = Design(modules)
    faults, lengths = [], []
    for chain in range(args.chains):
        count, end, chain_faults = design.trace(args.top, chain)
        lengths.append(count)
        faults += chain_faults
        print(f"scan_lengths: {args.top} chain {chain}: {count} flops, ends at {end}")
    total = design.flop_count(args.top)
    if sum(lengths) != total:
        faults.append(f"{args.top}: {sum(lengths)} flops on chains, {total} scan flops in the netlist")
    print(f"scan_lengths: {sum(lengths)} of {total} scan flops on {args.chains} chains")
    with open(args.output, "w") as out:
        out.write(" ".join(f"+len{chain}={count}" for chain, count in enumerate(lengths)) + "\n")
    for fault in faults:
        print(f"scan_lengths: FAULT {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
