#!/usr/bin/env python3
"""Check the scan chains of a placed DEF: chain count, balanced lengths, a
lockup latch on every hop between clock-tree branches, and no chain that ends
on a synchronizer's first stage."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def  # noqa: E402

SCAN_FLOP = re.compile(r"sg13g2_sdf")
PLAIN_FLOP = re.compile(r"sg13g2_df")
LOCKUP = "sg13g2_dllrq_1"
TIE_HIGH = "sg13g2_tiehi"
GATES = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
BUFFER = re.compile(r"sg13g2_(buf|inv)_")
REPEATER = re.compile(r"sg13g2_(buf_|dlygate|inv_)")


def read_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as text:
            lef = text.read()
        for macro, body in re.findall(r"\nMACRO (\S+)(.*?)\nEND \1", lef, re.S):
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                found = re.search(r"DIRECTION (\w+)", pin_body)
                directions.setdefault(macro, {})[pin] = found.group(1) if found else "INPUT"
    return directions


class Netlist:
    def __init__(self, design, directions):
        self.masters = {name: entry["master"] for name, entry in design["components"].items()}
        self.input_ports = {name for name, entries in design["pins"].items()
                            if entries[0]["direction"] == "INPUT"}
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for net, members in design["nets"].items():
            loads = []
            for inst, pin in members:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if pin in self.input_ports:
                        self.driver[net] = (inst, pin)
                    else:
                        loads.append((inst, pin))
                elif directions.get(self.masters.get(inst), {}).get(pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    loads.append((inst, pin))
            self.loads[net] = loads

    def master(self, inst):
        return self.masters.get(inst, "")

    def port_net(self, port):
        return self.net_of.get(("PIN", port))


class Branches:
    """The branch of a clock pin: the clock gate above it, or the first-level
    cell below the first net of the tree that fans out."""

    def __init__(self, netlist, tree):
        self.netlist = netlist
        self.tree = tree
        self.inputs = {}
        for (inst, pin), net in netlist.net_of.items():
            if inst != "PIN" and (inst, pin) in netlist.loads.get(net, []):
                self.inputs.setdefault(inst, net)

    def __call__(self, inst, pin):
        netlist = self.netlist
        path = []
        net = netlist.net_of.get((inst, pin))
        while net is not None:
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "PIN":
                break
            cell = driver[0]
            if netlist.master(cell) in GATES:
                return cell
            if not BUFFER.match(netlist.master(cell)):
                return cell
            path.insert(0, (cell, net))
            net = self.inputs.get(cell)
        if not self.tree or not path:
            return "root"
        loads = len(netlist.loads.get(net, []))
        for cell, below in path:
            if loads > 1:
                return cell
            loads = len(netlist.loads.get(below, []))
        return inst


def scan_inputs(netlist, net):
    """Scan inputs and lockup latches that a net reaches through buffers and delay cells."""
    found = []
    frontier = [(net, 0)]
    for _ in range(16):
        following = []
        for item, inversions in frontier:
            for inst, pin in netlist.loads.get(item, []):
                master = netlist.master(inst)
                if (pin == "SCD" and SCAN_FLOP.match(master)) or (pin == "D" and master == LOCKUP):
                    found.append((inst, pin, inversions % 2))
                elif REPEATER.match(master):
                    inverting = master.startswith("sg13g2_inv_")
                    output = netlist.net_of.get((inst, "Y" if inverting else "X"))
                    following.append((output, inversions + inverting))
        frontier = [entry for entry in following if entry[0]]
        if found or not frontier:
            break
    return found


def cone(netlist, net):
    """Every pin that a net reaches through repeaters, the repeaters' own inputs aside."""
    reached = []
    frontier = [net] if net else []
    for _ in range(16):
        following = []
        for item in frontier:
            for inst, pin in netlist.loads.get(item, []):
                master = netlist.master(inst)
                if REPEATER.match(master):
                    following.append(netlist.net_of.get((inst, "Y" if master.startswith("sg13g2_inv_") else "X")))
                else:
                    reached.append((inst, pin))
        frontier = [item for item in following if item]
    return reached


def trace(netlist, start_port, end_port):
    """Flops of one chain as (flop, lockup or None), and whether it reaches its output."""
    chain = []
    net = netlist.port_net(start_port)
    lockup = None
    seen = set()
    faults = []
    while net is not None and net not in seen:
        seen.add(net)
        steps = scan_inputs(netlist, net)
        if len(steps) > 1:
            faults.append(f"{start_port}: net {net} forks into {len(steps)} scan inputs")
        if not steps:
            break
        inst, pin, inverted = steps[0]
        if inverted:
            faults.append(f"{start_port}: the scan data into {inst} is inverted")
        if pin == "D":
            lockup = inst
        else:
            chain.append((inst, lockup))
            lockup = None
        net = netlist.net_of.get((inst, "Q"))

    # the last flop reaches the output through repeaters only
    reached = False
    frontier = [net] if net is not None else []
    for _ in range(16):
        following = []
        for item in frontier:
            for inst, pin in netlist.loads.get(item, []):
                master = netlist.master(inst)
                if inst == "PIN" and pin == end_port:
                    reached = True
                elif REPEATER.match(master):
                    following.append(netlist.net_of.get((inst, "Y" if master.startswith("sg13g2_inv_") else "X")))
        frontier = [item for item in following if item]
    return chain, reached, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF for pin directions")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--tolerance", type=float, default=0.02, help="allowed spread of chain lengths")
    parser.add_argument("--tree", action="store_true", help="the clock tree is built: branches are first-level cells")
    parser.add_argument("--scan-in", default="scan_in[{}]")
    parser.add_argument("--scan-out", default="scan_out[{}]")
    parser.add_argument("--exclude", action="append", default=[], help="flops that stay out of the chains")
    parser.add_argument("--first-stage", default="*sync_stage1*", help="names no chain may end on")
    options = parser.parse_args()

    design = read_def(options.def_file, sections=("COMPONENTS", "PINS", "NETS"))
    netlist = Netlist(design, read_directions(options.lef))
    branch = Branches(netlist, options.tree)
    faults = []
    lengths = []
    lockups = 0
    spare_lockups = 0
    chained = set()

    for index in range(options.chains):
        start, end = options.scan_in.format(index), options.scan_out.format(index)
        chain, reached, chain_faults = trace(netlist, start, end)
        faults.extend(chain_faults)
        if not chain:
            faults.append(f"chain {index}: no flop after {start}")
            continue
        if not reached:
            faults.append(f"chain {index}: {chain[-1][0]} does not reach {end}")
        if fnmatch.fnmatch(chain[-1][0], options.first_stage):
            faults.append(f"chain {index} ends on the synchronizer stage {chain[-1][0]}")
        reset = netlist.driver.get(netlist.net_of.get((chain[-1][0], "RESET_B")))
        if reset is None or (reset[0] != "PIN" and netlist.master(reset[0]) == TIE_HIGH):
            faults.append(f"chain {index} ends on {chain[-1][0]}, which has no reset")
        for flop, _ in chain:
            if flop in chained:
                faults.append(f"{flop} is in more than one chain")
            chained.add(flop)
        for (source, _), (target, lockup) in zip(chain, chain[1:]):
            wanted = branch(source, "CLK")
            crossing = wanted != branch(target, "CLK")
            if lockup is not None:
                lockups += 1
                if not crossing:
                    spare_lockups += 1
                latch_branch = branch(lockup, "GATE_N")
                if crossing and latch_branch != wanted:
                    faults.append(f"lockup {lockup} is clocked in branch {latch_branch}, its source {source} in {wanted}")
                reach = cone(netlist, netlist.net_of.get((lockup, "Q")))
                if reach != [(target, "SCD")]:
                    faults.append(f"lockup {lockup} feeds {len(reach)} pins, not the scan input of {target} alone")
                reset = netlist.net_of.get((lockup, "RESET_B"))
                tie = netlist.driver.get(reset)
                if tie is None or tie[0] == "PIN" or netlist.master(tie[0]) != TIE_HIGH:
                    faults.append(f"lockup {lockup} has RESET_B not tied high")
            elif crossing:
                faults.append(f"hop {source} -> {target} crosses from branch {wanted} "
                              f"to {branch(target, 'CLK')} without a lockup")
        lengths.append(len(chain))
        print(f"chain {index}: {len(chain)} flops")

    if len(lengths) != options.chains:
        faults.append(f"{len(lengths)} chains found, expected {options.chains}")
    if lengths and max(lengths) > (1 + options.tolerance) * min(lengths):
        faults.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {options.tolerance:.0%}")

    unscanned = [name for name, master in netlist.masters.items()
                 if (SCAN_FLOP.match(master) or PLAIN_FLOP.match(master)) and name not in chained
                 and not any(fnmatch.fnmatch(name, pattern) for pattern in options.exclude)]
    if unscanned:
        faults.append(f"{len(unscanned)} flops are in no chain, such as {unscanned[0]}")

    for fault in faults[:50]:
        print("FAIL", fault)
    if len(faults) > 50:
        print(f"FAIL and {len(faults) - 50} more")
    print(f"scan: {len(lengths)} chains, {sum(lengths)} flops, lengths {min(lengths, default=0)} "
          f"to {max(lengths, default=0)}, {lockups} lockup latches ({spare_lockups} within a branch), "
          f"branches {'after' if options.tree else 'before'} the tree: " + ("fail" if faults else "pass"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
