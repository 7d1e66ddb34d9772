#!/usr/bin/env python3
"""Check the floorplan of lrc_stripe in a DEF file: outline, starting
utilization, macro rows and halos, west-edge pins in interface order, supply
pins and the metal5 straps over the macros' supply pins.

The starting utilization is the synthesized cell area (--cell-area, the
synthesis report's file) and the spare modules' area (STRIPE_SPARE_AREA in the
flow's settings, --flow-config) over the die less the macros and their halos.
It must be at most 62%, and one row less of height must take it over 62%."""

import argparse
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM_LEFS = [
    os.path.join(KIT, "sg13g2_sram", "lef", name + ".lef")
    for name in ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist")
]

# west to east
NORTH_ROW = ["u_left_bank0", "u_left_bank1", "u_left_map"]
SOUTH_ROW = ["u_right_bank0", "u_right_bank1", "u_right_map"]

# north to south along the west edge
PIN_GROUPS = [
    ("census", r"cs_"),
    ("seam", r"sm[we]_"),
    ("commands", r"sm_|idle$"),
    ("mbist", r"bist_"),
    ("config", r"core_clk$|rst_n$|stripe_id|cfg_"),
    ("map", r"ms_"),
    ("scan", r"scan_|test_mode$"),
]

HALO = 10.0
ROW_HEIGHT = 3.78
WIDTH = 1296.0
UTILIZATION = 0.62


def tokens(path):
    with open(path) as text:
        for line in text:
            for token in line.split():
                yield token


def read_def(path, sections=("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "ROWS")):
    """A small DEF reader: the die, rows, components, pins, nets and special wires."""
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {},
              "nets": {}, "special": []}
    stream = tokens(path)
    statement = []
    section = None
    for token in stream:
        if token == "END" and not statement:
            next(stream, None)
            section = None
            continue
        statement.append(token)
        if token != ";":
            continue
        words, statement = statement[:-1], []
        if not words:
            continue
        head = words[0]
        if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
            section = head
        elif head == "UNITS":
            design["units"] = int(words[-1])
        elif head == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["die"] = numbers
        elif head == "ROW" and "ROWS" in sections:
            design["rows"].append((int(words[3]), int(words[4]), words[2], words))
        elif head == "-" and section == "COMPONENTS" and section in sections:
            read_component(design, words)
        elif head == "-" and section == "PINS" and section in sections:
            read_pin(design, words)
        elif head == "-" and section == "NETS" and section in sections:
            read_net(design, words)
        elif head == "-" and section == "SPECIALNETS" and section in sections:
            read_special(design, words)
    return design


def read_component(design, words):
    name, master = words[1], words[2]
    entry = {"master": master, "status": None, "x": None, "y": None, "orient": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER", "FIRM"):
            entry["status"] = word
            entry["x"], entry["y"] = int(words[index + 2]), int(words[index + 3])
            entry["orient"] = words[index + 5]
    design["components"][unescape(name)] = entry


def read_pin(design, words):
    name = unescape(words[1])
    entry = {"net": None, "direction": None, "use": "SIGNAL", "layers": [], "place": None}
    layer = None
    for index, word in enumerate(words):
        if word == "NET":
            entry["net"] = words[index + 1]
        elif word == "DIRECTION":
            entry["direction"] = words[index + 1]
        elif word == "USE":
            entry["use"] = words[index + 1]
        elif word == "LAYER":
            layer = words[index + 1]
            numbers = [int(value) for value in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)]
            entry["layers"].append((layer, numbers[:4]))
        elif word in ("PLACED", "FIXED", "COVER"):
            entry["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
    design["pins"].setdefault(name, []).append(entry)


def read_net(design, words):
    name = unescape(words[1])
    members = []
    index = 2
    while index < len(words) and words[index] == "(":
        members.append((unescape(words[index + 1]), words[index + 2]))
        index += 4
    design["nets"][name] = members


def read_special(design, words):
    net = words[1]
    layer = width = None
    points = []
    index = 2

    def flush():
        if layer and len(points) >= 2:
            design["special"].append((net, layer, width, list(points)))

    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            flush()
            points = []
            layer, width = words[index + 1], int(words[index + 2])
            index += 3
        elif word == "(" and layer is None:
            index += 4
        elif word == "(":
            x, y = words[index + 1], words[index + 2]
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            index += 4
        elif word == "+" and index + 1 < len(words) and words[index + 1] in ("SHAPE", "USE", "STYLE"):
            index += 3
        else:
            index += 1
    flush()


def unescape(name):
    return name.replace("\\", "")


def read_lef_macros(paths):
    """Size and supply pin rectangles of each macro."""
    macros = {}
    for path in paths:
        with open(path) as text:
            lef = text.read()
        for name, body in re.findall(r"\nMACRO (\S+)(.*?)\nEND \1", lef, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            supplies = {}
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                if re.search(r"USE (POWER|GROUND)", pin_body):
                    rects = re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin_body)
                    supplies[pin] = [tuple(float(value) for value in rect) for rect in rects]
            macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                            "supplies": supplies}
    return macros


class Report:
    def __init__(self):
        self.faults = []

    def check(self, condition, text):
        if not condition:
            self.faults.append(text)
        return condition


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=None, help="macro LEF (default: the kit's SRAMs)")
    parser.add_argument("--cell-area", required=True, help="file that holds the synthesized cell area in um2")
    parser.add_argument("--flow-config", required=True, help="the flow's make include, for the spare area and utilization")
    options = parser.parse_args()

    design = read_def(options.def_file)
    macros = read_lef_macros(options.lef or SRAM_LEFS)
    scale = float(design["units"])
    report = Report()

    # outline
    die = [value / scale for value in design["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    report.check(abs(width - WIDTH) < 1.0, f"die width {width:.2f} um, expected {WIDTH}")
    rows = height / ROW_HEIGHT
    report.check(abs(rows - round(rows)) < 1e-6, f"die height {height:.2f} um is no whole number of rows")

    # macros
    placed = {name: entry for name, entry in design["components"].items() if entry["master"] in macros}
    report.check(len(placed) == 6, f"{len(placed)} macros, expected 6")
    boxes = {}
    for row, orient, expected in ((NORTH_ROW, "N", "north"), (SOUTH_ROW, "FS", "south")):
        found = []
        for key in row:
            names = [name for name in placed if key in name]
            if not report.check(len(names) == 1, f"macro {key}: {len(names)} instances"):
                continue
            name = names[0]
            entry = placed[name]
            size = macros[entry["master"]]
            x, y = entry["x"] / scale, entry["y"] / scale
            box = (x, y, x + size["width"], y + size["height"])
            boxes[name] = (box, entry, size)
            found.append((x, key, box))
            report.check(entry["status"] in ("FIXED", "FIRM", "PLACED"), f"{name} is not placed")
            report.check(entry["orient"] == orient, f"{name} is {entry['orient']}, the {expected} row is {orient}")
            if expected == "north":
                report.check(abs(box[3] - (die[3] - HALO)) < 0.01, f"{name} is not one halo below the north edge")
            else:
                report.check(abs(box[1] - (die[1] + HALO)) < 0.01, f"{name} is not one halo above the south edge")
        order = [key for _, key, _ in sorted(found)]
        report.check(order == row, f"{expected} row runs {order} from west to east, expected {row}")
        ordered = sorted(found)
        if ordered:
            report.check(ordered[0][2][0] >= die[0] + HALO - 0.01, f"{expected} row: west halo cut")
            report.check(ordered[-1][2][2] <= die[2] - HALO + 0.01, f"{expected} row: east halo cut")
        for (_, west, west_box), (_, east, east_box) in zip(ordered, ordered[1:]):
            report.check(east_box[0] - west_box[2] >= 2 * HALO - 0.01, f"{west} and {east} are closer than two halos")

    # starting utilization
    with open(options.cell_area) as text:
        cell_area = float(text.read().split()[0])
    settings = {}
    with open(options.flow_config) as text:
        for line in text:
            match = re.match(r"\s*(STRIPE_SPARE_AREA|STRIPE_UTILIZATION)\s*:?=\s*(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = float(match.group(2))
    for key in ("STRIPE_SPARE_AREA", "STRIPE_UTILIZATION"):
        if key not in settings:
            print(f"FAIL {options.flow_config}: no {key}")
            return 1
    report.check(abs(settings["STRIPE_UTILIZATION"] - UTILIZATION) < 1e-9,
                 f"flow setting STRIPE_UTILIZATION {settings['STRIPE_UTILIZATION']}, expected {UTILIZATION}")
    halo_area = sum((box[2] - box[0] + 2 * HALO) * (box[3] - box[1] + 2 * HALO) for box, _, _ in boxes.values())
    free = width * height - halo_area
    load = cell_area + settings["STRIPE_SPARE_AREA"]
    utilization = load / free
    one_row_less = load / (free - width * ROW_HEIGHT)
    report.check(utilization <= UTILIZATION + 1e-9,
                 f"starting utilization {100 * utilization:.2f}% is over {100 * UTILIZATION:.0f}%")
    report.check(one_row_less > UTILIZATION,
                 f"starting utilization {100 * utilization:.2f}% is more than a row under {100 * UTILIZATION:.0f}% "
                 f"({100 * one_row_less:.2f}% with one row less)")

    # rows keep out of the halos
    for row_x, row_y, site, words in design["rows"]:
        count = int(words[words.index("DO") + 1]) if "DO" in words else 1
        step = int(words[words.index("STEP") + 1]) if "STEP" in words else 0
        row_box = (row_x / scale, row_y / scale, (row_x + count * max(step, 480)) / scale, row_y / scale + ROW_HEIGHT)
        for name, (box, _, _) in boxes.items():
            halo = (box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO)
            overlap = row_box[0] < halo[2] - 0.01 and row_box[2] > halo[0] + 0.01 and \
                row_box[1] < halo[3] - 0.01 and row_box[3] > halo[1] + 0.01
            report.check(not overlap, f"row at {row_x / scale:.2f} {row_y / scale:.2f} enters the halo of {name}")

    # signal pins
    west = sorted((box for box, _, _ in boxes.values() if box[0] < die[0] + 2 * HALO), key=lambda box: box[1])
    band = (west[0][3] + HALO, west[-1][1] - HALO) if len(west) == 2 else (die[1], die[3])
    along = []
    for name, entries in design["pins"].items():
        entry = entries[0]
        if entry["use"] in ("POWER", "GROUND"):
            continue
        if not report.check(entry["place"] is not None, f"pin {name} is not placed"):
            continue
        x, y, _ = entry["place"]
        layer, rect = entry["layers"][0] if entry["layers"] else (None, [0, 0, 0, 0])
        report.check(x + rect[0] == design["die"][0], f"pin {name} is not on the west edge")
        report.check(layer == "Metal3", f"pin {name} is on {layer}, not Metal3")
        report.check(band[0] <= y / scale <= band[1], f"pin {name} at {y / scale:.2f} um is outside the band between the west macros")
        group = next((index for index, (_, pattern) in enumerate(PIN_GROUPS) if re.match(pattern, name)), None)
        report.check(group is not None, f"pin {name} belongs to no interface")
        along.append((-y, group if group is not None else -1, name))
    along.sort()
    seen = [group for _, group, _ in along]
    report.check(seen == sorted(seen), "pins are not grouped in the order "
                 + ", ".join(group for group, _ in PIN_GROUPS) + " from north to south")

    # supply pins and straps
    for net in ("VDD", "VSS"):
        entries = [entry for name, values in design["pins"].items() for entry in values if entry["net"] == net]
        layers = {layer for entry in entries for layer, _ in entry["layers"]}
        report.check(entries and layers == {"TopMetal1"}, f"{net} pins are on {sorted(layers)}, expected TopMetal1 only")
    straps = [(net, width / scale, points) for net, layer, width, points in design["special"] if layer == "Metal5"]
    supply_net = {"VDD!": "VDD", "VDDARRAY!": "VDD", "VSS!": "VSS"}
    for name, (box, entry, size) in boxes.items():
        for pin, rects in size["supplies"].items():
            net = supply_net.get(pin)
            for rect in rects:
                low, high = rect[1], rect[3]
                if entry["orient"] == "FS":
                    low, high = size["height"] - high, size["height"] - low
                low, high = box[1] + low, box[1] + high
                left, right = box[0] + rect[0], box[0] + rect[2]
                crossed = any(strap_net == net and
                              min(p[1] for p in points) / scale - strap_width / 2 < high and
                              max(p[1] for p in points) / scale + strap_width / 2 > low and
                              min(p[0] for p in points) / scale <= left and
                              max(p[0] for p in points) / scale >= right
                              for strap_net, strap_width, points in straps)
                if not report.check(crossed, f"{name} {pin} at {left:.2f} {low:.2f} has no metal5 strap of {net}"):
                    break

    for fault in report.faults:
        print("FAIL", fault)
    print(f"floorplan: starting utilization {100 * utilization:.2f}% ({cell_area:.0f} um2 of cells and "
          f"{settings['STRIPE_SPARE_AREA']:.0f} um2 of spares over {free:.0f} um2; {100 * one_row_less:.2f}% "
          f"with one row less)")
    print(f"floorplan: die {width:.2f} x {height:.2f} um, {len(placed)} macros, "
          f"{len(along)} signal pins, {len(straps)} metal5 straps: "
          + ("fail" if report.faults else "pass"))
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())
