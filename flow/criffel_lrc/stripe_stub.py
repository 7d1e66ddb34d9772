#!/usr/bin/env python3
"""Stand-in views of lrc_stripe (LEF, Liberty per corner, empty Verilog module).

They serve the top's floorplan, grid and pin plan until the partition's own
abstract exists. The port list is read from the Partition ports table of the
interface document.
"""

import argparse
import pathlib
import re

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_Y = 0.42

# clock tree latency and port timing of a registered boundary, in ns
CORNERS = {
    "slow": dict(latency=(1.20, 1.30), setup=-0.85, hold=1.10, clock_to_out=1.90, slope=2.0, slew=0.25),
    "typ": dict(latency=(0.78, 0.86), setup=-0.55, hold=0.75, clock_to_out=1.25, slope=1.3, slew=0.16),
    "fast": dict(latency=(0.52, 0.58), setup=-0.38, hold=0.50, clock_to_out=0.85, slope=0.9, slew=0.10),
}


def write_if_changed(path, text):
    # an unchanged view keeps its date, so the layout is not redone for it
    path = pathlib.Path(path)
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def read_ports(document):
    ports = []
    text = pathlib.Path(document).read_text()
    section = text.split("Partition ports", 1)[1].split("Solver commands", 1)[0]
    for line in section.splitlines():
        match = re.match(r"^(\w+)\s+(in|out)\s+(\d+)\s", line)
        if match:
            ports.append((match.group(1), match.group(2), int(match.group(3))))
    if not ports:
        raise SystemExit(f"no partition ports found in {document}")
    return ports


def bits(ports):
    for name, direction, width in ports:
        if width == 1:
            yield name, direction
        else:
            for index in range(width):
                yield f"{name}[{index}]", direction


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def write_lef(path, ports, width, height):
    pins = list(bits(ports))
    pitch = snap(min(2.52, (height - 40.0) / len(pins)), TRACK_Y)
    first = snap((height - pitch * (len(pins) - 1)) / 2, TRACK_Y)
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO lrc_stripe",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN lrc_stripe 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    for index, (name, direction) in enumerate(pins):
        y = first + index * pitch
        use = "CLOCK" if name == "core_clk" else "SIGNAL"
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {'INPUT' if direction == 'in' else 'OUTPUT'} ;",
            f"    USE {use} ;",
            "    ANTENNAGATEAREA 0.06 LAYER Metal3 ;" if direction == "in" else "    ANTENNADIFFAREA 0.6 LAYER Metal3 ;",
            "    PORT",
            "      LAYER Metal3 ;",
            f"        RECT 0.000 {y - 0.15:.3f} 1.000 {y + 0.15:.3f} ;",
            "    END",
            f"  END {name}",
        ]

    # supply straps north-south on TopMetal1, alternating every 100 um
    strap = 10.0
    for net, use, start in (("VDD", "POWER", 45.0), ("VSS", "GROUND", 95.0)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        lines.append("      LAYER TopMetal1 ;")
        x = start
        while x + strap < width - 20.0:
            lines.append(f"        RECT {x:.3f} 2.000 {x + strap:.3f} {height - 2.0:.3f} ;")
            x += 100.0
        lines += ["    END", f"  END {net}"]

    # Metal3 stays open next to the pins so that the top's wires reach them.
    # TopMetal1 is the partition's own, as in an abstract with occupied layers bloated.
    lines += ["  OBS"]
    for layer in ("Metal1", "Metal2", "Metal4", "Metal5", "TopMetal1"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    lines += ["    LAYER Metal3 ;", f"      RECT 2.000 0.000 {width:.3f} {height:.3f} ;"]
    lines += ["  END", "END lrc_stripe", "", "END LIBRARY", ""]
    write_if_changed(path, "\n".join(lines))


def table(value, slope):
    loads = "0.001, 0.1"
    return (f'index_1 ("{loads}"); values ("{value:.3f}, {value + slope * 0.1:.3f}");')


def write_liberty(path, ports, corner, width, height):
    timing = CORNERS[corner]
    voltage, temperature = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}[corner]
    out = [
        f"library (lrc_stripe_{corner}) {{",
        "  delay_model : table_lookup;",
        '  time_unit : "1ns";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  pulling_resistance_unit : "1kohm";',
        "  capacitive_load_unit (1, pf);",
        '  leakage_power_unit : "1nW";',
        "  nom_process : 1.0;",
        f"  nom_voltage : {voltage};",
        f"  nom_temperature : {temperature};",
        "  input_threshold_pct_rise : 50; input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50; output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 20; slew_lower_threshold_pct_fall : 20;",
        "  slew_upper_threshold_pct_rise : 80; slew_upper_threshold_pct_fall : 80;",
        "  lu_table_template (load) { variable_1 : total_output_net_capacitance; index_1 (\"0.001, 0.1\"); }",
    ]
    for count in sorted({width_bits for _, _, width_bits in ports if width_bits > 1}):
        out.append(f"  type (bus_{count}) {{ base_type : array; data_type : bit; bit_width : {count}; "
                   f"bit_from : {count - 1}; bit_to : 0; downto : true; }}")
    out += [
        "  cell (lrc_stripe) {",
        f"    area : {width * height:.1f};",
        "    is_macro_cell : true;",
        "    dont_touch : true;",
        "    dont_use : true;",
        "    pg_pin (VDD) { pg_type : primary_power; voltage_name : VDD; }",
        "    pg_pin (VSS) { pg_type : primary_ground; voltage_name : VSS; }",
    ]
    for name, direction, width_bits in ports:
        if width_bits > 1:
            out.append(f"    bus ({name}) {{")
            out.append(f"      bus_type : bus_{width_bits};")
        else:
            out.append(f"    pin ({name}) {{")
        out.append(f"      direction : {'input' if direction == 'in' else 'output'};")
        if name == "core_clk":
            low, high = timing["latency"]
            out += [
                "      clock : true;",
                "      capacitance : 0.004;",
                "      timing () { timing_type : min_clock_tree_path; timing_sense : positive_unate;",
                f"        cell_rise (scalar) {{ values (\"{low:.3f}\"); }} cell_fall (scalar) {{ values (\"{low:.3f}\"); }} }}",
                "      timing () { timing_type : max_clock_tree_path; timing_sense : positive_unate;",
                f"        cell_rise (scalar) {{ values (\"{high:.3f}\"); }} cell_fall (scalar) {{ values (\"{high:.3f}\"); }} }}",
            ]
        elif direction == "in":
            out.append("      capacitance : 0.004;")
            if name != "stripe_id":
                check = "recovery_rising" if name == "rst_n" else "setup_rising"
                release = "removal_rising" if name == "rst_n" else "hold_rising"
                for kind, value in ((check, timing["setup"]), (release, timing["hold"])):
                    out += [
                        f"      timing () {{ related_pin : \"core_clk\"; timing_type : {kind};",
                        f"        rise_constraint (scalar) {{ values (\"{value:.3f}\"); }}",
                        f"        fall_constraint (scalar) {{ values (\"{value:.3f}\"); }} }}",
                    ]
        else:
            out += [
                "      max_capacitance : 0.1;",
                "      timing () { related_pin : \"core_clk\"; timing_type : rising_edge;",
                f"        cell_rise (load) {{ {table(timing['clock_to_out'], timing['slope'])} }}",
                f"        cell_fall (load) {{ {table(timing['clock_to_out'], timing['slope'])} }}",
                f"        rise_transition (load) {{ {table(timing['slew'], 3 * timing['slope'])} }}",
                f"        fall_transition (load) {{ {table(timing['slew'], 3 * timing['slope'])} }} }}",
            ]
        out.append("    }")
    out += ["  }", "}", ""]
    write_if_changed(path, "\n".join(out))


def write_verilog(path, ports):
    lines = ["module lrc_stripe ("]
    declarations = []
    for name, direction, width in ports:
        kind = "input " if direction == "in" else "output"
        span = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  {kind} {span}{name}")
    lines.append(",\n".join(declarations))
    lines += [");", "endmodule", ""]
    write_if_changed(path, "\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--width", type=float, default=1300.0)
    parser.add_argument("--height", type=float, default=1107.0)
    parser.add_argument("--size-from", help="a DEF of the partition whose DIEAREA gives the size")
    parser.add_argument("--out", default="build/criffel_lrc/stub")
    arguments = parser.parse_args()

    width, height = arguments.width, arguments.height
    if arguments.size_from:
        text = pathlib.Path(arguments.size_from).read_text()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        corner = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        x0, y0, x1, y1 = (int(v) / units for v in corner.groups())
        width, height = x1 - x0, y1 - y0
    width = snap(width, SITE_WIDTH)
    height = snap(height, ROW_HEIGHT)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    ports = read_ports(arguments.interface)
    write_lef(out / "lrc_stripe.lef", ports, width, height)
    for corner in CORNERS:
        write_liberty(out / f"lrc_stripe_{corner}.lib", ports, corner, width, height)
    write_verilog(out / "lrc_stripe.v", ports)
    print(f"lrc_stripe stand-in: {width:.2f} x {height:.2f} um, {sum(w for _, _, w in ports)} signal pins")


if __name__ == "__main__":
    main()
