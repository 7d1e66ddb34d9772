import collections
import pathlib
import re


class NetlistError(Exception):
    pass


Cell = collections.namedtuple("Cell", "name kind directions clock_pins")

CELL_RE = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
PIN_RE = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([^)"]+?)"?\s*\)')
DIRECTION_RE = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
CLOCK_RE = re.compile(r'^\s*clock\s*:\s*"?true"?')
FF_RE = re.compile(r'^\s*ff\s*\(')
LATCH_RE = re.compile(r'^\s*latch\s*\(')
GATE_RE = re.compile(r'^\s*clock_gating_integrated_cell\s*:')


def base_pin(name):
    return re.sub(r"\[.*$", "", name)


def read_liberty(path, macro=False):
    """Cells of one Liberty file: kind, pin directions by base name, clock pins."""
    cells = {}
    depth = 0
    cell = None
    cell_depth = None
    pin = None
    pin_depth = None
    kind = None
    directions = {}
    clocks = set()
    with open(path) as handle:
        for line in handle:
            stripped = re.sub(r"/\*.*?\*/", "", line)
            match = CELL_RE.match(stripped)
            if match and cell is None:
                cell = match.group(1)
                cell_depth = depth
                kind = "macro" if macro else "logic"
                directions = {}
                clocks = set()
            elif cell is not None:
                match = PIN_RE.match(stripped)
                if match and pin is None:
                    pin = base_pin(match.group(2))
                    pin_depth = depth
                elif pin is not None:
                    match = DIRECTION_RE.match(stripped)
                    if match:
                        directions.setdefault(pin, match.group(1))
                    if CLOCK_RE.match(stripped):
                        clocks.add(pin)
                if not macro:
                    if FF_RE.match(stripped):
                        kind = "flop"
                    elif LATCH_RE.match(stripped):
                        kind = "latch"
                    elif GATE_RE.match(stripped):
                        kind = "gate"
            depth += stripped.count("{") - stripped.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cells[cell] = Cell(cell, kind, directions, frozenset(clocks))
                cell = None
    if not cells:
        raise NetlistError(f"no cell read from {path}")
    return cells


class Design:
    """A flat layout: components with their cells, nets with their pins."""

    def __init__(self, components, nets, ports):
        self.components = components
        self.nets = nets
        self.ports = ports
        self.pin_net = {}
        for net, pins in nets.items():
            for pin in pins:
                self.pin_net[pin] = net


def unescape(name):
    return name.replace("\\", "")


CONNECTION_RE = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    components = {}
    nets = {}
    ports = {}
    section = None
    net = None
    collecting = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                elif stripped.startswith("PINS "):
                    section = "pins"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components":
                if stripped.startswith("- "):
                    fields = stripped.split()
                    components[unescape(fields[1])] = fields[2]
            elif section == "pins":
                if stripped.startswith("- "):
                    fields = stripped.split()
                    match = re.search(r"\+ DIRECTION (\w+)", stripped)
                    ports[unescape(fields[1])] = match.group(1).lower() if match else None
                elif "+ DIRECTION" in stripped and ports:
                    last = next(reversed(ports))
                    ports[last] = re.search(r"\+ DIRECTION (\w+)", stripped).group(1).lower()
            elif section == "nets":
                if stripped.startswith("- "):
                    net = unescape(stripped.split()[1])
                    nets[net] = []
                    collecting = True
                    stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
                if collecting and net is not None:
                    head = re.split(r"(?:^|\s)[+;]", stripped, maxsplit=1)
                    for instance, pin in CONNECTION_RE.findall(head[0]):
                        nets[net].append((unescape(instance), unescape(pin)))
                    if len(head) > 1:
                        collecting = False
    if not components or not nets:
        raise NetlistError(f"no components or nets read from {path}")
    return Design(components, nets, ports)


class Graph:
    """Drivers and loads of every net, with each pin's direction from Liberty."""

    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.unknown_cells = sorted({cell for cell in design.components.values() if cell not in cells})
        for net, pins in design.nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    direction = design.ports.get(pin)
                    if direction == "input":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                cell = cells.get(design.components.get(instance))
                if cell is None:
                    continue
                direction = cell.directions.get(base_pin(pin))
                if direction == "output":
                    self.driver[net] = (instance, pin)
                elif direction == "input":
                    self.loads[net].append((instance, pin))
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        for net, (instance, pin) in self.driver.items():
            if instance != "PIN":
                self.outputs[instance].append(net)
        for net, loads in self.loads.items():
            for instance, pin in loads:
                if instance != "PIN":
                    self.inputs[instance].append((pin, net))

    def cell(self, instance):
        return self.cells.get(self.design.components.get(instance))

    def kind(self, instance):
        cell = self.cell(instance)
        return cell.kind if cell else None

    def is_clock_pin(self, instance, pin):
        cell = self.cell(instance)
        return cell is not None and base_pin(pin) in cell.clock_pins


def clock_network(graph, roots):
    """Cells of the clock tree from the root ports, and the nearest gate above each clock sink.

    A one-input cell or a clock gate's clock pin carries the clock on; a clock
    pin of a register or macro ends it. Any other pin that a clock reaches is
    listed apart, since it is a clock used as data.
    """
    tree = {}
    sinks = {}
    as_data = []
    pending = []
    for root in roots:
        for net, driver in graph.driver.items():
            if driver == ("PIN", root):
                pending.append((net, None, root))
    if len(pending) != len(roots):
        found = {root for _, _, root in pending}
        raise NetlistError(f"clock ports without a net: {sorted(set(roots) - found)}")
    seen = set()
    while pending:
        net, gate, root = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in graph.loads.get(net, []):
            if instance == "PIN":
                continue
            cell = graph.cell(instance)
            if cell.kind == "gate" and base_pin(pin) in cell.clock_pins:
                tree[instance] = ("gate", root)
                for out in graph.outputs[instance]:
                    pending.append((out, instance, root))
            elif cell.kind in ("flop", "latch", "macro", "gate") and base_pin(pin) in cell.clock_pins:
                sinks[(instance, pin)] = (gate, root)
            elif cell.kind == "logic" and len(graph.inputs[instance]) == 1 and len(graph.outputs[instance]) == 1:
                tree[instance] = ("buffer", root)
                for out in graph.outputs[instance]:
                    pending.append((out, gate, root))
            else:
                as_data.append((instance, pin, root))
    return tree, sinks, as_data


def read_activity(path):
    """Toggle density (per second) and duty of each pin that the power check annotated."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("set "):
                continue
            match = pattern.match(line)
            if not match:
                raise NetlistError(f"{path}:{number}: unread activity line")
            activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise NetlistError(f"no activity read from {path}")
    return activity


Power = collections.namedtuple("Power", "cell internal switching leakage total")


def read_instances(path):
    """Each instance's power in watts, from the power check's table."""
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise NetlistError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise NetlistError(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise NetlistError(f"{path}:{number}: unread number") from None
            table[fields[0]] = Power(fields[1], *values)
    if not table:
        raise NetlistError(f"{path}: no instance")
    return table


def read_clock_energy(path, cell_name):
    """Each clock pin's internal energy in pJ a cycle, by its when condition, from one macro's Liberty."""
    text = pathlib.Path(path).read_text()
    start = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % re.escape(cell_name), text)
    if not start:
        raise NetlistError(f"{path}: no cell {cell_name}")
    energies = {}
    for match in re.finditer(r"pin\s*\(\s*(\w+)\s*\)\s*\{", text[start.end():]):
        pin = match.group(1)
        body = _group(text, start.end() + match.end() - 1)
        if not re.search(r'\bclock\s*:\s*"?true"?', body):
            continue
        table = []
        for piece in body.split("internal_power")[1:]:
            when = re.search(r'when\s*:\s*"([^"]*)"', piece)
            values = re.findall(r'values\s*\(\s*"?([-0-9.eE]+)"?\s*\)', piece)[:2]
            if not when or len(values) != 2:
                raise NetlistError(f"{path}: unread internal power of {cell_name}.{pin}")
            table.append((when.group(1), float(values[0]) + float(values[1])))
        energies[pin] = table
    if not energies:
        raise NetlistError(f"{path}: no clock pin with internal power in {cell_name}")
    return energies


def _group(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace:index]
    raise NetlistError("unbalanced braces in Liberty")


def energy(table, state):
    """The energy of the one condition that a state of the pins meets."""
    matched = []
    for when, value in table:
        expression = re.sub(r"!", " not ", when).replace("&", " and ").replace("|", " or ")
        if eval(expression, {"__builtins__": {}}, dict(state)):
            matched.append(value)
    if len(matched) != 1:
        raise NetlistError(f"{len(matched)} internal power conditions meet {state}")
    return matched[0]
