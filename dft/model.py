#!/usr/bin/env python3
"""Write the test model of the final netlists for the pattern generator: the
flat gate graph in primitives from the kit's Liberty, the scan chains traced
through the netlists, the test constraints and the stuck-at faults of every
cell pin with their equivalence classes."""

import argparse
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import liberty_models as liberty  # noqa: E402

# primitive operators, as the generator numbers them
CONST0, CONST1, INPUT, BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR = range(11)
OPERATOR = {"&": AND, "|": OR, "^": XOR}

CLOCK_FLAG = 1
GATE_ENABLE_FLAG = 2
LATCH_CLOCK_FLAG = 4

CLOCK_PORTS = ("core_clk", "cfg_clk", "tck")
PULSED_CLOCKS = ("core_clk", "cfg_clk")


# netlist reading

TOKEN = re.compile(r"\s*(?://[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bhd][0-9a-fA-FxXzZ_]+)|(\d+)|(\S))", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, sized, number, punct = match.groups()
        if escaped:
            yield escaped[1:]
        elif word:
            yield word
        elif sized:
            yield sized
        elif number:
            yield number
        elif punct:
            yield punct


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.instances = []


def read_netlist(path, modules):
    items = list(tokens(open(path).read()))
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
            width = (0, 0)
            if words and words[0] == "[":
                width = (int(words[1]), int(words[3]))
                words = words[5:]
            for name in words:
                if name == ",":
                    continue
                if item != "wire":
                    module.ports.append(name)
                    module.directions[name] = item
                module.widths[name] = width
            position = end + 1
        else:
            cell, name = item, items[position + 1]
            if items[position + 2] != "(":
                raise ValueError(f"{path}: cannot read statement at {cell} {name}")
            position += 3
            pins = {}
            while items[position] != ")":
                if items[position] == ",":
                    position += 1
                    continue
                if items[position] != ".":
                    raise ValueError(f"{path}: {name}: positional connection")
                pin = items[position + 1]
                position += 3
                depth = 1
                start = position
                while depth:
                    if items[position] == "(":
                        depth += 1
                    elif items[position] == ")":
                        depth -= 1
                    position += 1
                pins[pin] = items[start:position - 1]
            position += 2
            module.instances.append((cell, name, pins))
    return modules


def net_bits(words, widths):
    """The bits of a connection, most significant first, as local net names or constants."""
    bits = []
    if not words:
        return bits
    if words[0] == "{":
        inner = words[1:-1]
        parts = []
        current = []
        for word in inner:
            if word == ",":
                parts.append(current)
                current = []
            else:
                current.append(word)
        parts.append(current)
        for part in parts:
            bits += net_bits(part, widths)
        return bits
    if re.fullmatch(r"\d+'[bhd].*", words[0]):
        size, value = words[0].split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0]]
        number = int(value[1:].replace("_", ""), base)
        return [f"'{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
    name = words[0]
    if len(words) > 1 and words[1] == "[":
        return [f"{name}[{words[2]}]"]
    high, low = widths.get(name, (0, 0))
    if name in widths and (high, low) != (0, 0):
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def port_bits(module, port):
    high, low = module.widths.get(port, (0, 0))
    if (high, low) == (0, 0) and not _is_vector(module, port):
        return [port]
    step = -1 if high >= low else 1
    return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


def _is_vector(module, port):
    return module.widths.get(port) not in (None, (0, 0))


# cell functions

def parse_function(text):
    """An expression tree: ('pin', name), ('const', v), ('not', x), (op, [x..])."""
    items = liberty.EXPR.findall(text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take()
        if item == "!":
            result = ("not", primary())
        elif item == "(":
            result = either()
            take()
        elif item in ("0", "1"):
            result = ("const", int(item))
        else:
            result = ("pin", item)
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def both():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("&", terms)

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else ("^", terms)

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("|", terms)

    result = either()
    if position != len(items):
        raise ValueError(f"cannot read function {text!r}")
    return result


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(term, values) for term in tree[1]]
    if kind == "&":
        return int(all(results))
    if kind == "|":
        return int(any(results))
    return sum(results) & 1


class Cell:
    """A library cell: its kind, pins and, for logic, its output function."""

    def __init__(self, group):
        self.name = group.args[0]
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.kind = "logic"
        for pin, direction, body in liberty.pins(group):
            if direction == "input":
                self.inputs.append(pin)
            else:
                self.outputs.append(pin)
                if "function" in body.attrs:
                    self.functions[pin] = body.attrs["function"].strip('"')
        if group.find("ff"):
            ff = group.find("ff")[0]
            self.kind = "flop"
            self.next_state = ff.attrs["next_state"].strip('"')
            self.clock = ff.attrs["clocked_on"].strip('"')
            self.clear = ff.attrs.get("clear", "").strip('"')
            self.scan = any(pin.attrs.get("nextstate_type", "").strip('"') == "scan_enable"
                            for pin in group.find("pin"))
        elif group.find("latch"):
            latch = group.find("latch")[0]
            self.kind = "latch"
            self.data = latch.attrs["data_in"].strip('"')
            self.enable = latch.attrs["enable"].strip('"')
            self.clear = latch.attrs.get("clear", "").strip('"')
        elif group.attrs.get("clock_gating_integrated_cell"):
            self.kind = "gate"
            self.roles = {}
            for pin in group.find("pin"):
                for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                            "clock_gate_out_pin"):
                    if pin.attrs.get(key, "").strip('"') == "true":
                        self.roles[key] = pin.args[0]
            self.roles.setdefault("clock_gate_test_pin", "SCE")
        elif self.outputs and all(self.functions.get(pin, "").strip() in ("0", "1") for pin in self.outputs):
            self.kind = "tie"
        elif not self.outputs:
            self.kind = "physical"
        self.trees = {pin: parse_function(text) for pin, text in self.functions.items()}

    def equivalences(self):
        """(input, stuck value, output, stuck value) where the input's fault fixes the output."""
        found = []
        if self.kind != "logic" or len(self.outputs) != 1:
            return found
        output = self.outputs[0]
        tree = self.trees[output]
        for pin in self.inputs:
            others = [other for other in self.inputs if other != pin]
            for value in (0, 1):
                results = set()
                for combination in itertools.product((0, 1), repeat=len(others)):
                    values = dict(zip(others, combination))
                    values[pin] = value
                    results.add(evaluate(tree, values))
                if len(results) == 1:
                    found.append((pin, value, output, results.pop()))
        return found


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = open(path).read()
        for name, body in liberty.cell_texts(text, wanted).items():
            cells[name] = Cell(liberty.parse_cell(name, body))
    return cells


# the flat graph

def flatten(modules, cells, top):
    """Every leaf instance as (path, cell, {pin: [flat net bits]}), and the boundary pins of hard blocks."""
    leaves = []
    boundaries = []

    def walk(module, prefix, rename):
        def flat(bit):
            if bit.startswith("'"):
                return bit
            if bit in rename:
                return rename[bit]
            return prefix + bit

        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in modules:
                child = modules[cell]
                mapping = {}
                for port, words in pins.items():
                    outer = [flat(bit) for bit in net_bits(words, module.widths)]
                    inner = port_bits(child, port)
                    if len(outer) != len(inner):
                        raise ValueError(f"{path}.{port}: {len(outer)} bits for {len(inner)}")
                    for outer_bit, inner_bit in zip(outer, inner):
                        boundary = f"{path}/{inner_bit}"
                        mapping[inner_bit] = boundary
                        boundaries.append((path, inner_bit, child.directions[port], outer_bit, boundary))
                walk(child, path + "/", mapping)
            else:
                if cell not in cells:
                    raise ValueError(f"{path}: no Liberty cell {cell}")
                bits = {pin: [flat(bit) for bit in net_bits(words, module.widths)] for pin, words in pins.items()}
                leaves.append((path, cell, bits))

    walk(modules[top], "", {})
    return leaves, boundaries


def macro_pins(pin, count):
    if count == 1:
        return [pin]
    return [f"{pin}[{bit}]" for bit in reversed(range(count))]


def read_constraints(path):
    pins = {}
    clocks = {}
    registers = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "pin" and len(words) in (3, 5) and (len(words) == 3 or words[3] == "shift"):
            pins[words[1]] = (int(words[2]), int(words[4]) if len(words) == 5 else int(words[2]))
        elif words[0] == "clock" and len(words) == 3 and words[2] in ("pulse", "hold"):
            clocks[words[1]] = words[2] == "pulse"
        elif words[0] == "register" and len(words) == 3:
            registers.append((words[1], int(words[2])))
        else:
            raise ValueError(f"{path}:{number}: cannot read {line.strip()!r}")
    return pins, clocks, registers


class Model:
    def __init__(self, modules, cells, macros, top, constraints):
        self.cells = cells
        self.macros = macros
        self.operators = []
        self.fanins = []
        self.flags = []
        self.inputs = []
        self.observers = []
        self.pins, self.clocks, self.registers = read_constraints(constraints)
        self.leaves, self.boundaries = flatten(modules, cells, top)
        self.top = modules[top]
        self.connect()
        self.find_clocks()
        self.make_nodes()
        self.make_faults()
        self.trace_chains()

    def node(self, operator, fanins=(), flags=0):
        self.operators.append(operator)
        self.fanins.append(list(fanins))
        self.flags.append(flags)
        return len(self.operators) - 1

    # connectivity: drivers and loads of every flat net, as (owner, pin)
    # owners: ("cell", leaf index), ("in", boundary index), ("out", boundary index), ("port", None)
    def connect(self):
        self.driver = {}
        self.loads = {}

        def drive(net, owner, pin):
            if net in self.driver:
                raise ValueError(f"net {net} has two drivers")
            self.driver[net] = (owner, pin)

        def load(net, owner, pin):
            self.loads.setdefault(net, []).append((owner, pin))

        self.pin_nets = []
        for index, (path, cell_name, bits) in enumerate(self.leaves):
            cell = self.cells[cell_name]
            nets = {}
            for pin, connected in bits.items():
                names = macro_pins(pin, len(connected)) if cell_name in self.macros else [pin]
                if len(names) != len(connected):
                    raise ValueError(f"{path}.{pin}: {len(connected)} bits")
                for name, net in zip(names, connected):
                    output = "DOUT" in name if cell_name in self.macros else name in cell.outputs
                    nets[name] = (net, output)
                    if output:
                        if not net.startswith("'"):
                            drive(net, ("cell", index), name)
                    else:
                        load(net, ("cell", index), name)
            self.pin_nets.append(nets)
        for index, (path, port, direction, outer, inner) in enumerate(self.boundaries):
            if direction == "input":
                load(outer, ("in", index), port)
                drive(inner, ("in", index), port)
            else:
                load(inner, ("out", index), port)
                drive(outer, ("out", index), port)
        for port in self.top.ports:
            for bit in port_bits(self.top, port):
                if self.top.directions[port] == "input":
                    drive(bit, ("port", None), bit)
                else:
                    load(bit, ("port", None), bit)

    @staticmethod
    def lockup_name(path):
        return path.split("/")[-1].startswith("scan_lockup")

    def single_input_logic(self, cell_name):
        cell = self.cells[cell_name]
        return cell.kind == "logic" and len(cell.inputs) == 1 and len(cell.outputs) == 1

    def find_clocks(self):
        """Nets of the clock trees, traced from the clock ports through buffers, inverters and clock gates."""
        self.clock_nets = set()
        self.clock_root = {}
        work = [(port, port) for port in CLOCK_PORTS if port in self.driver]
        while work:
            net, root = work.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets.add(net)
            self.clock_root[net] = root
            for (kind, index), pin in self.loads.get(net, []):
                if kind == "in":
                    work.append((self.boundaries[index][4], root))
                elif kind == "out":
                    work.append((self.boundaries[index][3], root))
                elif kind == "cell":
                    path, cell_name, _ = self.leaves[index]
                    cell = self.cells[cell_name]
                    if self.single_input_logic(cell_name):
                        work.append((self.pin_nets[index][cell.outputs[0]][0], root))
                    elif cell.kind == "gate" and pin == cell.roles["clock_gate_clock_pin"]:
                        work.append((self.pin_nets[index][cell.roles["clock_gate_out_pin"]][0], root))

        # a clock net that reaches only lockup latches carries a level, not an edge: stuck high
        # holds the latch, stuck low leaves it open
        self.latch_clock_nets = set()
        sinks = {}

        def sink_kinds(net):
            if net in sinks:
                return sinks[net]
            kinds = set()
            sinks[net] = kinds
            for (kind, index), pin in self.loads.get(net, []):
                if kind in ("in", "out"):
                    boundary = self.boundaries[index]
                    kinds |= sink_kinds(boundary[4] if kind == "in" else boundary[3])
                elif kind == "cell":
                    path, cell_name, _ = self.leaves[index]
                    cell = self.cells[cell_name]
                    if self.single_input_logic(cell_name):
                        kinds |= sink_kinds(self.pin_nets[index][cell.outputs[0]][0])
                    elif cell.kind == "latch" and self.lockup_name(path):
                        kinds.add("lockup")
                    else:
                        kinds.add("edge")
                else:
                    kinds.add("edge")
            return kinds

        # the pulse model holds only where clocks reach clock pins
        for net in self.clock_nets:
            for (kind, index), pin in self.loads.get(net, []):
                if kind != "cell":
                    continue
                path, cell_name, _ = self.leaves[index]
                cell = self.cells[cell_name]
                clock_pin = (cell.kind == "flop" and pin == cell.clock) or \
                    (cell.kind == "latch" and pin == cell.enable.strip("!").strip()) or \
                    (cell.kind == "gate" and pin == cell.roles["clock_gate_clock_pin"]) or \
                    (cell_name in self.macros and pin.endswith("CLK")) or self.single_input_logic(cell_name)
                if not clock_pin:
                    raise ValueError(f"clock net {net} reaches {path} pin {pin}, which is no clock pin")

        for net in list(self.clock_nets):
            if sink_kinds(net) == {"lockup"}:
                self.latch_clock_nets.add(net)
        self.clock_nets -= self.latch_clock_nets

    def make_nodes(self):
        # a node for every net's driver, then one for every load pin of a net with several loads
        self.stem = {}
        def net_flags(net):
            return CLOCK_FLAG if net in self.clock_nets else LATCH_CLOCK_FLAG if net in self.latch_clock_nets else 0

        for net in self.driver:
            self.stem[net] = self.node(BUF, (), net_flags(net))
        self.pin_node = {}
        for net, loads in self.loads.items():
            for owner, pin in loads:
                if net.startswith("'"):
                    self.pin_node[(owner, pin)] = self.node(CONST1 if net == "'1" else CONST0)
                    continue
                if net not in self.stem:
                    raise ValueError(f"net {net} has loads and no driver")
                if len(loads) == 1:
                    self.pin_node[(owner, pin)] = self.stem[net]
                else:
                    flags = net_flags(net)
                    if flags == CLOCK_FLAG and owner[0] == "cell" and self.lockup_name(self.leaves[owner[1]][0]):
                        latch = self.cells[self.leaves[owner[1]][1]]
                        if pin == latch.enable.strip("!").strip():
                            flags = LATCH_CLOCK_FLAG
                    self.pin_node[(owner, pin)] = self.node(BUF, [self.stem[net]], flags)
        self.scan_cells = {}
        self.cell_paths = []
        self.lockups = set()
        self.lockup_pins = []
        for net, (owner, pin) in self.driver.items():
            if owner[0] == "port":
                self.make_port_input(net)
            elif owner[0] == "in":
                outer = self.boundaries[owner[1]][3]
                if outer.startswith("'"):
                    self.define(self.stem[net], CONST1 if outer == "'1" else CONST0, [])
                else:
                    self.define(self.stem[net], BUF, [self.pin_node[(owner, pin)]])
            elif owner[0] == "out":
                self.define(self.stem[net], BUF, [self.pin_node[(owner, pin)]])
        for index, (path, cell_name, bits) in enumerate(self.leaves):
            self.make_cell(index)
        for net, loads in self.loads.items():
            for owner, pin in loads:
                if owner[0] == "port":
                    self.observers.append((self.pin_node[(owner, pin)], "po", pin))
        for node, operator in enumerate(self.operators):
            if operator == BUF and not self.fanins[node] and node not in self.defined:
                raise ValueError(f"node {node} left undefined")

    defined = set()

    def define(self, node, operator, fanins):
        self.operators[node] = operator
        self.fanins[node] = list(fanins)
        self.defined.add(node)

    def make_port_input(self, net):
        node = self.stem[net]
        self.define(node, INPUT, [])
        name = net
        if name in CLOCK_PORTS:
            self.inputs.append((node, "clock", name, int(self.clocks.get(name, False))))
        elif name in self.pins:
            capture, shift = self.pins[name]
            self.inputs.append((node, "cpi", name, capture, shift))
        elif name.startswith("scan_in["):
            self.inputs.append((node, "si", name))
        else:
            self.inputs.append((node, "pi", name))

    def tree_nodes(self, tree, pins, output=None, flags=0):
        """Primitives for an expression tree over pin nodes; the root goes into output if given."""
        kind = tree[0]
        if kind == "pin":
            if output is None:
                return pins[tree[1]]
            self.define(output, BUF, [pins[tree[1]]])
            return output
        if kind == "const":
            operator, fanins = (CONST1 if tree[1] else CONST0), []
        elif kind == "not":
            inner = tree[1]
            if inner[0] in ("&", "|", "^"):
                operator = {"&": NAND, "|": NOR, "^": XNOR}[inner[0]]
                fanins = [self.tree_nodes(term, pins) for term in inner[1]]
            else:
                operator, fanins = NOT, [self.tree_nodes(inner, pins)]
        else:
            operator = OPERATOR[kind]
            fanins = [self.tree_nodes(term, pins) for term in tree[1]]
        if output is None:
            return self.node(operator, fanins, flags)
        self.define(output, operator, fanins)
        return output

    def make_cell(self, index):
        path, cell_name, bits = self.leaves[index]
        cell = self.cells[cell_name]
        owner = ("cell", index)
        nets = self.pin_nets[index]
        pins = {pin: self.pin_node[(owner, pin)] for pin, (net, output) in nets.items() if not output}
        outputs = {pin: self.stem[net] for pin, (net, output) in nets.items() if output and net in self.stem}

        if cell_name in self.macros:
            for pin, node in outputs.items():
                self.define(node, INPUT, [])
                self.inputs.append((node, "xsram", f"{path}/{pin}"))
            for pin, node in pins.items():
                if not self.operators[node] == CONST0 or True:
                    self.observers.append((node, "sram", f"{path}/{pin}"))
            return

        if cell.kind == "tie":
            for pin, node in outputs.items():
                self.define(node, CONST1 if cell.functions[pin].strip() == "1" else CONST0, [])
            return

        if cell.kind == "logic":
            clock = any(nets[pin][0] in self.clock_nets for pin in outputs)
            for pin, node in outputs.items():
                if clock and self.single_input_logic(cell_name):
                    # a clock buffer or inverter passes the pulse
                    self.define(node, BUF, [pins[cell.inputs[0]]])
                else:
                    self.tree_nodes(cell.trees[pin], pins, node)
            return

        if cell.kind == "gate":
            roles = cell.roles
            enable = self.node(OR, [pins[roles["clock_gate_enable_pin"]], pins[roles["clock_gate_test_pin"]]])
            for role in ("clock_gate_enable_pin", "clock_gate_test_pin"):
                self.flags[pins[roles[role]]] |= GATE_ENABLE_FLAG
            out = outputs.get(roles["clock_gate_out_pin"])
            if out is not None:
                self.define(out, AND, [pins[roles["clock_gate_clock_pin"]], enable])
            return

        if cell.kind == "latch":
            out = outputs.get(cell.outputs[0])
            if out is None:
                return
            clear = self.tree_nodes(parse_function(cell.clear), pins) if cell.clear else None
            data = self.tree_nodes(parse_function(cell.data), pins)
            if self.lockup_name(path):
                # transparent while the clock is low, so it holds the upstream value at the edge
                self.lockups.add(index)
                opaque = 1 if cell.enable.strip().startswith("!") else 0
                self.lockup_pins.append((pins[cell.enable.strip("!").strip()], out, opaque))
                if clear is None:
                    self.define(out, BUF, [data])
                else:
                    self.define(out, AND, [self.node(NOT, [clear]), data])
            else:
                self.define(out, INPUT, [])
                self.inputs.append((out, "xhold", path))
            return

        if cell.kind == "flop":
            out = outputs.get("Q")
            state = self.tree_nodes(parse_function(cell.next_state), pins)
            if cell.clear:
                state = self.node(AND, [self.node(NOT, [self.tree_nodes(parse_function(cell.clear), pins)]), state])
            clock = pins[cell.clock]
            scan = cell.scan and self.clock_root.get(nets[cell.clock][0]) in PULSED_CLOCKS
            if out is None:
                out = self.node(INPUT)
            else:
                self.define(out, INPUT, [])
            captured = self.node(OR, [self.node(AND, [clock, state]), self.node(AND, [self.node(NOT, [clock]), out])])
            if scan:
                number = len(self.cell_paths)
                self.scan_cells[index] = number
                self.cell_paths.append(path)
                self.inputs.append((out, "ppi", number))
                self.observers.append((captured, "ppo", number))
            else:
                self.inputs.append((out, "xhold", path))
                self.observers.append((captured, "hold", path))
            return

        raise ValueError(f"{path}: cell {cell_name} of kind {cell.kind}")

    # faults on every cell pin and every pin of a hard block, with equivalence classes
    def make_faults(self):
        parent = {}

        def find(key):
            while parent.get(key, key) != key:
                parent[key] = parent.get(parent[key], parent[key])
                key = parent[key]
            return key

        def union(first, second):
            first, second = find(first), find(second)
            if first != second:
                parent[max(first, second)] = min(first, second)

        self.faults = []
        for index, (path, cell_name, bits) in enumerate(self.leaves):
            owner = ("cell", index)
            cell = self.cells[cell_name]
            nodes = {}
            for pin, (net, output) in self.pin_nets[index].items():
                node = self.stem.get(net) if output else self.pin_node[(owner, pin)]
                if node is None:
                    continue
                nodes[pin] = node
                for value in (0, 1):
                    self.faults.append((node, value, path, pin))
            if cell_name in self.macros:
                continue
            if cell.kind == "logic" and len(cell.outputs) == 1 and cell.outputs[0] in nodes:
                out = nodes[cell.outputs[0]]
                if self.flags[out] & CLOCK_FLAG and self.single_input_logic(cell_name):
                    for value in (0, 1):
                        union((nodes[cell.inputs[0]], value), (out, 0))
                else:
                    for pin, value, output, result in cell.equivalences():
                        if pin in nodes:
                            union((nodes[pin], value), (out, result))
            elif cell.kind == "gate":
                out = nodes.get(cell.roles["clock_gate_out_pin"])
                clock = nodes.get(cell.roles["clock_gate_clock_pin"])
                if out is not None and clock is not None:
                    union((clock, 0), (out, 0))
        for index, (path, port, direction, outer, inner) in enumerate(self.boundaries):
            owner = ("in", index) if direction == "input" else ("out", index)
            node = self.stem.get(inner if direction == "input" else outer)
            if node is None:
                continue
            for value in (0, 1):
                self.faults.append((node, value, path, port))
                if self.fanins[node]:
                    union((self.fanins[node][0], value), (node, value))
        for node, value, path, pin in self.faults:
            if self.flags[node] & CLOCK_FLAG:
                union((node, 0), (node, 1))
        roots = {}
        self.fault_class = []
        for node, value, path, pin in self.faults:
            root = find((node, value))
            self.fault_class.append(roots.setdefault(root, len(roots)))
        self.class_count = len(roots)

    # scan chains from each scan input to its scan output
    def trace_chains(self):
        self.chains = []
        self.chain_lockups = set()
        for port in self.top.ports:
            if port != "scan_in":
                continue
            for bit in sorted(port_bits(self.top, port), key=lambda name: int(name[8:-1])):
                self.chains.append(self.trace(bit))
        seen = set()
        for chain in self.chains:
            for number, parity in chain["cells"]:
                if number in seen:
                    raise ValueError(f"scan cell {self.cell_paths[number]} on two chains")
                seen.add(number)
        if self.chain_lockups != self.lockups:
            raise ValueError(f"{len(self.lockups - self.chain_lockups)} lockup latches on no chain")
        if len(seen) != len(self.cell_paths):
            missing = [path for number, path in enumerate(self.cell_paths) if number not in seen][:5]
            raise ValueError(f"{len(self.cell_paths) - len(seen)} scan cells on no chain, e.g. {missing}")

    def trace(self, scan_in):
        cells = []
        net = scan_in
        parity = 0
        lockups = 0
        while True:
            found = []
            work = [(net, parity)]
            visited = set()
            while work:
                current, inverted = work.pop()
                if current in visited:
                    continue
                visited.add(current)
                for (kind, index), pin in self.loads.get(current, []):
                    if kind == "port":
                        if pin.startswith("scan_out["):
                            found.append(("out", pin, inverted))
                    elif kind == "in":
                        work.append((self.boundaries[index][4], inverted))
                    elif kind == "out":
                        work.append((self.boundaries[index][3], inverted))
                    else:
                        path, cell_name, _ = self.leaves[index]
                        cell = self.cells[cell_name]
                        if index in self.scan_cells and pin == "SCD":
                            found.append(("cell", index, inverted))
                        elif cell.kind == "latch" and pin == "D" and index in self.lockups:
                            lockups += 1
                            self.chain_lockups.add(index)
                            work.append((self.pin_nets[index][cell.outputs[0]][0], inverted))
                        elif self.single_input_logic(cell_name) and current not in self.clock_nets:
                            function = cell.functions[cell.outputs[0]].replace(" ", "")
                            flip = function.startswith("!")
                            work.append((self.pin_nets[index][cell.outputs[0]][0], inverted ^ flip))
            if len(found) != 1:
                raise ValueError(f"chain from {scan_in}: {len(found)} continuations after {len(cells)} cells at {net}")
            kind, what, inverted = found[0]
            if kind == "out":
                return {"in": scan_in, "out": what, "cells": cells, "out_parity": inverted, "lockups": lockups}
            cells.append((self.scan_cells[what], inverted))
            net = self.pin_nets[what]["Q"][0]
            parity = inverted

    def write(self, path):
        constrained = []
        for pattern, value in self.registers:
            matches = [number for number, name in enumerate(self.cell_paths)
                       if re.fullmatch(pattern.replace("[", r"\[").replace("]", r"\]").replace("*", ".*"),
                                       name.split("$")[0])]
            if not matches:
                raise ValueError(f"register constraint {pattern} matches no scan cell")
            constrained += [(number, value) for number in matches]
        with open(path, "w") as out:
            out.write("model 1\n")
            out.write(f"nodes {len(self.operators)}\n")
            for operator, flags, fanins in zip(self.operators, self.flags, self.fanins):
                out.write(f"{operator} {flags} {len(fanins)} {' '.join(map(str, fanins))}\n")
            for item in self.inputs:
                out.write("input " + " ".join(map(str, item)) + "\n")
            for item in self.observers:
                out.write("observe " + " ".join(map(str, item)) + "\n")
            for number, name in enumerate(self.cell_paths):
                out.write(f"cell {number} {name}\n")
            for number, chain in enumerate(self.chains):
                out.write(f"chain {number} {chain['in']} {chain['out']} {len(chain['cells'])} {int(chain['out_parity'])}"
                          f" {chain['lockups']}\n")
                out.write("cells " + " ".join(f"{cell}:{int(parity)}" for cell, parity in chain["cells"]) + "\n")
            for number, value in constrained:
                out.write(f"constrain {number} {value}\n")
            for gate, q, opaque in self.lockup_pins:
                out.write(f"lockup {gate} {q} {opaque}\n")
            out.write(f"classes {self.class_count}\n")
            for (node, value, name, pin), number in zip(self.faults, self.fault_class):
                out.write(f"fault {node} {value} {number} {name} {pin}\n")
        print(f"model: {len(self.operators)} nodes, {len(self.cell_paths)} scan cells, {len(self.chains)} chains, "
              f"{len(self.faults)} faults in {self.class_count} classes, {len(constrained)} constrained registers")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--constraints", required=True, help="the test constraints file")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = {}
    for path in args.netlists:
        read_netlist(path, modules)
    wanted = {cell for module in modules.values() for cell, _, _ in module.instances} - set(modules)
    cells = read_cells([args.lib] + args.macro_lib, wanted)
    macros = {cell for cell in wanted if cell.startswith("RM_")}
    missing = wanted - set(cells)
    if missing:
        sys.exit(f"model: no Liberty for {sorted(missing)}")
    Model(modules, cells, macros, args.top, args.constraints).write(args.output)


if __name__ == "__main__":
    main()
