import collections
import re

import power_netlist

# Instance names keep the RTL hierarchy with dots. Cells that synthesis or
# repair named on their own go to the unit that their loads belong to.
PARTITION_UNITS = [
    ("observe registers", [r"\.u_observe\.", r"^observe_tap_"]),
    ("census window", [r"^u_front_end\.u_window\."]),
    ("cost lanes", [r"^u_front_end\.lane\[", r"^u_front_end\.history\["]),
    ("compare trees", [r"^u_front_end\.u_tree\."]),
    ("winner-take-all", [r"^u_front_end\.u_left\."]),
    ("diagonal minima", [r"^u_front_end\.u_right\.", r"^u_front_end\.right_q\["]),
    ("candidate banks", [r"^u_cand_banks\."]),
    ("working maps", [r"^u_left_map\.", r"^u_right_map\."]),
    ("solver", [r"^u_solver\."]),
    ("MBIST collars", [r"^u_mbist_collar\."]),
]

TOP_UNITS = [
    ("seam resolver", [r"^u_seam\."]),
    ("register file and port", [r"^u_reg_file\.", r"^u_reg_port\."]),
    ("TAP", [r"^u_tap\."]),
    ("MBIST controller", [r"^u_mbist\."]),
    ("FIFOs and front end", [r"^u_census\."]),
    ("output arbiter", [r"^u_output\."]),
    ("resets", [r"^u_core_reset\.", r"^u_cfg_reset\.", r"^u_tap_reset\.", r"^core_reset_tree"]),
    ("spare and revision cells", [r"^spare\d+_", r"^u_revision\."]),
    ("partitions", [r"^u_stripe\d$"]),
]

LEVELS = {"partition": PARTITION_UNITS, "top": TOP_UNITS}

# hardened blocks: a cell that feeds one belongs to the unit that drives it
BOUNDARY = {"partitions"}

CLOCK_TREE = "clock tree"
REST = "rest"

# names that the flow gives: repair and tree buffers, synthesized gates
GENERATED = re.compile(r"^(_\d+_|(rebuffer|fanout|load_slew|hold|max_cap|max_length|input|output|remap|split|clone|wire)\d+"
                       r"|u_stripe\d_\d+|u_stripe\d_diode_\d+|ANTENNA_\d+)$")
PHYSICAL = re.compile(r"^(FILLER_|TAP_|PHY_|DECAP_)")


def unit_rules(level):
    return [(unit, [re.compile(pattern) for pattern in patterns]) for unit, patterns in LEVELS[level]]


def unit_names(level):
    return [unit for unit, _ in LEVELS[level]] + [CLOCK_TREE, REST]


def assign(graph, level, tree):
    """The unit of every component, and how it was found."""
    rules = unit_rules(level)
    unit = {}
    how = {}
    pending = []
    for instance in graph.design.components:
        if instance in tree and tree[instance][0] == "buffer":
            unit[instance], how[instance] = CLOCK_TREE, "clock tree"
            continue
        for name, patterns in rules:
            if any(pattern.search(instance) for pattern in patterns):
                unit[instance], how[instance] = name, "name"
                break
        else:
            if PHYSICAL.match(instance):
                unit[instance], how[instance] = REST, "physical"
            elif GENERATED.match(instance):
                pending.append(instance)
            else:
                unit[instance], how[instance] = REST, "name"

    forward = _spread(graph, unit, set(pending), downstream=True)
    backward = _spread(graph, unit, set(pending), downstream=False)
    for instance in pending:
        found = {name: share for name, share in forward[instance].items() if name != "port"}
        way = "loads"
        if not found:
            found = {name: share for name, share in backward[instance].items() if name != "port"}
            way = "drivers"
        if not found:
            unit[instance], how[instance] = REST, "unconnected"
            continue
        total = sum(found.values())
        best = max(found, key=found.get)
        if found[best] / total >= 0.5:
            unit[instance], how[instance] = best, way
        else:
            unit[instance], how[instance] = REST, "shared"
    return unit, how


def _spread(graph, unit, pending, downstream):
    """Share of each unit among the nearest named cells on one side of each pending cell."""
    if downstream:
        def neighbours(instance):
            for net in graph.outputs.get(instance, []):
                for load, _ in graph.loads.get(net, []):
                    yield load
    else:
        def neighbours(instance):
            for _, net in graph.inputs.get(instance, []):
                driver = graph.driver.get(net)
                if driver is not None:
                    yield driver[0]

    share = {}
    for start in pending:
        if start in share:
            continue
        stack = [(start, False)]
        visiting = set()
        while stack:
            instance, expanded = stack.pop()
            if instance in share:
                continue
            if expanded:
                counts = collections.Counter()
                for other in neighbours(instance):
                    if other == "PIN" or unit.get(other) in BOUNDARY:
                        counts["port"] += 1
                    elif other in pending:
                        for name, value in share.get(other, {}).items():
                            counts[name] += value
                    elif other in unit:
                        counts[unit[other]] += 1
                total = sum(counts.values())
                share[instance] = {name: value / total for name, value in counts.items()} if total else {}
                visiting.discard(instance)
                continue
            visiting.add(instance)
            stack.append((instance, True))
            for other in neighbours(instance):
                if other in pending and other not in share and other not in visiting:
                    stack.append((other, False))
    return share


def group(graph, instance, tree):
    cell = graph.cell(instance)
    if cell is None:
        raise power_netlist.NetlistError(f"{instance}: cell {graph.design.components.get(instance)} has no Liberty")
    if instance in tree:
        return "clock network"
    if cell.kind in ("flop", "latch"):
        return "registers"
    if cell.kind == "macro":
        return cell.name
    if cell.kind == "gate":
        raise power_netlist.NetlistError(f"{instance}: clock gate off the clock tree")
    return "combinational"
