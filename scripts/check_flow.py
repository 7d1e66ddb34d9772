#!/usr/bin/env python3
"""Gate a flow run for continuous integration.

Reads the report of flow/lib/flow_checks.tcl and the router's violation
report, and fails on any finding that signoff/pending does not list under a
key of the form LEVEL:flow:ITEM.
"""
import re
import sys


def pending_items(path, level):
    items = set()
    try:
        with open(path) as handle:
            for line in handle:
                key = line.split(maxsplit=1)[0] if line.strip() else ""
                if key.startswith(level + ":flow:"):
                    items.add(key.split(":", 2)[2])
    except FileNotFoundError:
        pass
    return items


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: check_flow.py LEVEL CHECKS_REPORT CHECKS_LOG ROUTE_DRC_REPORT PENDING")
    level, report, log, drc_report, pending = sys.argv[1:]
    values = {}
    with open(report) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 2:
                continue
            try:
                values[fields[0]] = float(fields[1])
            except ValueError:
                sys.exit(f"{level}: unparsed line in {report}: {line.strip()}")
    expected = ["sdc_error", "unconstrained_endpoints", "setup_wns", "hold_wns",
                "illegal_macros", "unconnected_supply_pins", "unrouted_nets"]
    missing = [name for name in expected if name not in values]
    if missing:
        sys.exit(f"{level}: report lacks {', '.join(missing)}")
    with open(log) as handle:
        unmatched = len(re.findall(r"^\[WARNING STA-\d+\].*(not found|matches nothing|no match)", handle.read(), re.M | re.I))
    with open(drc_report) as handle:
        violations = len(re.findall(r"^\s*violation type", handle.read(), re.M | re.I))
    findings = {
        "sdc": values["sdc_error"] > 0 or unmatched > 0,
        "unconstrained": values["unconstrained_endpoints"] > 0,
        "setup": values["setup_wns"] < 0,
        "hold": values["hold_wns"] < 0,
        "macros": values["illegal_macros"] > 0,
        "supply": values["unconnected_supply_pins"] > 0,
        "unrouted": values["unrouted_nets"] > 0,
        "drc": violations > 0,
    }
    listed = pending_items(pending, level)
    failed = 0
    for item, bad in findings.items():
        if not bad:
            print(f"{level}: {item} clean")
        elif item in listed:
            print(f"{level}: {item} open, listed in {pending}")
        else:
            print(f"{level}: {item} FAILED")
            failed += 1
    print(f"{level}: router violations {violations}, setup {values['setup_wns']:.3f} ns, "
          f"hold {values['hold_wns']:.3f} ns")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
