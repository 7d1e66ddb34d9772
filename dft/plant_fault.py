#!/usr/bin/env python3
"""Write a copy of the final netlists with one stuck-at fault planted: an
input pin tied to the value, or the net that an output pin drives held at it.
A fault inside a partition instance goes into a copy of the partition module
that only this instance uses."""

import argparse
import os
import re
import sys

CLASSES = {"DT", "UT", "UB", "UR", "AU", "ND", "UB-CG"}
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)


class PlantError(Exception):
    pass


def fault_line(path, wanted):
    """(id, value, instance, pin) of fault WANTED in a fault list or a cross-check file."""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] != "fault" or words[1] != wanted:
                continue
            if len(words) < 7:
                raise PlantError(f"{path}:{number}: {len(words)} fields in a fault line, at least 7 expected")
            value = words[3] if words[2] in CLASSES else words[2]
            instance, pin = (words[4], words[5]) if words[2] in CLASSES else (words[3], words[4])
            if value not in ("0", "1"):
                raise PlantError(f"{path}:{number}: stuck-at value {value}")
            return words[1], value, instance, pin
    raise PlantError(f"no fault {wanted} in {path}")


def modules(text):
    """Name -> (start, end) of each module's text, end after endmodule."""
    found = {}
    for match in re.finditer(r"^\s*module\s+([A-Za-z_][\w$]*)", text, re.M):
        end = text.find("endmodule", match.end())
        if end < 0:
            raise PlantError(f"module {match.group(1)} has no endmodule")
        found[match.group(1)] = (match.start(), end + len("endmodule"))
    return found


def directions(paths):
    """Module -> pin -> (direction, msb, lsb) from the declarations of cell models and netlists."""
    found = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, (start, end) in modules(text).items():
            body = text[start:end]
            header_end = body.find(";")
            pins = {}
            for match in DECLARATION.finditer(body, header_end):
                msb, lsb = (int(match.group(3)), int(match.group(4))) if match.group(2) else (None, None)
                for pin in match.group(5).split(","):
                    pins[pin.strip()] = (match.group(1), msb, lsb)
            found.setdefault(name, pins)
    return found


def escaped(name):
    return name if IDENTIFIER.fullmatch(name) else "\\" + name + " "


def find_instance(text, start, end, name):
    """(cell, start, end) of the instance text, end after its ');'."""
    pattern = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+" + re.escape(escaped(name).rstrip()) + r"[ \t]*\(", re.M)
    hits = list(pattern.finditer(text, start, end))
    if len(hits) != 1:
        raise PlantError(f"{len(hits)} instances named {name}")
    depth, position = 1, hits[0].end()
    while depth:
        if position >= end:
            raise PlantError(f"instance {name} is not closed")
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    close = text.index(";", position)
    return hits[0].group(1), hits[0].start(), close + 1


def connection(text, pin):
    """(start, end) of the expression inside .PIN( ... ), or None."""
    match = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(", text)
    if not match:
        return None
    depth, position = 1, match.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    return match.end(), position - 1


def split_concatenation(text):
    """The items of {a, b, ...} with their offsets, escaped names kept whole."""
    inner_start = text.index("{") + 1
    items, position, start = [], inner_start, inner_start
    while True:
        char = text[position]
        if char == "\\":
            while not text[position].isspace():
                position += 1
            continue
        if char in ",}":
            items.append((start, position))
            if char == "}":
                return items
            start = position + 1
        position += 1


def pin_expression(text, pin, bus):
    """(start, end) in the instance text of the net on PIN, or on bit i of a bus pin given as NAME[i]."""
    if bus is None:
        return connection(text, pin)
    base, index, msb, lsb = bus
    span = connection(text, base)
    if span is None:
        return None
    expression = text[span[0]:span[1]]
    if not expression.strip().startswith("{"):
        raise PlantError(f"pin {pin}: connection {expression.strip()[:40]} is not a concatenation")
    items = split_concatenation(expression)
    if len(items) != abs(msb - lsb) + 1 or not min(msb, lsb) <= index <= max(msb, lsb):
        raise PlantError(f"pin {pin}: {len(items)} nets on the bus [{msb}:{lsb}]")
    item = abs(msb - index)
    return span[0] + items[item][0], span[0] + items[item][1]


def plant(text, start, end, name, pin, value, pins):
    """The module text with the fault planted in instance NAME; returns (text, note)."""
    cell, first, last = find_instance(text, start, end, name)
    if cell not in pins:
        raise PlantError(f"no model declares cell {cell} of instance {name}")
    bit = re.fullmatch(r"(.+)\[(\d+)\]", pin)
    bus = None
    if pin in pins[cell]:
        direction, msb, lsb = pins[cell][pin]
        if msb is not None:
            raise PlantError(f"pin {pin} of {cell} is a bus, name one bit")
    elif bit and bit.group(1) in pins[cell] and pins[cell][bit.group(1)][1] is not None:
        direction, msb, lsb = pins[cell][bit.group(1)]
        bus = (bit.group(1), int(bit.group(2)), msb, lsb)
    else:
        raise PlantError(f"cell {cell} has no pin {pin}")
    instance_text = text[first:last]
    span = pin_expression(instance_text, pin, bus)
    constant = f"1'b{value}"
    if span is None:
        if direction != "input":
            return text, f"{name} ({cell}) pin {pin} is not connected, nothing held"
        raise PlantError(f"instance {name} ({cell}) has no connection on input pin {pin}")
    net = instance_text[span[0]:span[1]].strip()
    if direction == "input":
        changed = instance_text[:span[0]] + constant + instance_text[span[1]:]
        return text[:first] + changed + text[last:], f"{name} ({cell}) pin {pin}: {net} -> {constant}"
    if not net:
        return text, f"{name} ({cell}) pin {pin} drives no net, nothing held"
    open_net = "stuck_fault_open"
    changed = instance_text[:span[0]] + open_net + instance_text[span[1]:]
    held = f" wire {open_net};\n assign {net} = {constant};\n"
    return (text[:first] + held + changed + text[last:],
            f"{name} ({cell}) pin {pin}: net {net} held at {constant}, the pin drives {open_net}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--faults", required=True, help="fault list or cross-check file")
    parser.add_argument("--id", required=True, help="the fault's id")
    parser.add_argument("--top", required=True, help="the top's final netlist")
    parser.add_argument("--partition", required=True, help="the partition's final netlist")
    parser.add_argument("--models", action="append", default=[], help="cell and macro models, for pin directions")
    parser.add_argument("-o", "--output", required=True, help="folder of the planted copy")
    args = parser.parse_args()

    try:
        fault_id, value, instance, pin = fault_line(args.faults, args.id)
        pins = directions(args.models + [args.partition])
        with open(args.top) as handle:
            top = handle.read()
        top_modules = modules(top)
        if "criffel_lrc" not in top_modules:
            raise PlantError(f"{args.top} holds no module criffel_lrc")
        os.makedirs(args.output, exist_ok=True)
        top_path = os.path.join(args.output, "criffel_lrc.v")
        netlists = [top_path, args.partition]
        level, _, inner = instance.partition("/")
        header = f"// generated by dft/plant_fault.py: fault {fault_id}, {instance} pin {pin} stuck at {value}\n"
        if inner:
            with open(args.partition) as handle:
                partition = handle.read()
            start, end = modules(partition).get("lrc_stripe", (None, None))
            if start is None:
                raise PlantError(f"{args.partition} holds no module lrc_stripe")
            unique = f"lrc_stripe_fault_{re.sub(r'[^A-Za-z0-9_]', '_', level)}"
            copy = re.sub(r"^(\s*module\s+)lrc_stripe\b", r"\g<1>" + unique, partition[start:end], count=1)
            copy, note = plant(copy, 0, len(copy), inner, pin, value, pins)
            cell, first, last = find_instance(top, *top_modules["criffel_lrc"], level)
            if cell != "lrc_stripe":
                raise PlantError(f"{level} is a {cell}, not a partition instance")
            top = top[:first] + re.sub(r"^(\s*)lrc_stripe\b", r"\g<1>" + unique, top[first:last], count=1) + top[last:]
            unique_path = os.path.join(args.output, f"{unique}.v")
            with open(unique_path, "w") as out:
                out.write(header + copy + "\n")
            netlists.append(unique_path)
            note = f"{level}: {note}, in module {unique}"
        else:
            top, note = plant(top, *top_modules["criffel_lrc"], instance, pin, value, pins)
        with open(top_path, "w") as out:
            out.write(header + top)
        with open(os.path.join(args.output, "netlists.txt"), "w") as out:
            out.write("\n".join(netlists) + "\n")
    except (PlantError, OSError, ValueError) as error:
        sys.exit(f"plant_fault: FAIL fault {args.id}: {error}")
    print(f"plant_fault: fault {fault_id} stuck-at {value}: {note}")


if __name__ == "__main__":
    main()
