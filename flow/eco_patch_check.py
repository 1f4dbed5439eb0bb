#!/usr/bin/env python3
# Check of a functional patch against the new netlist

import argparse
import collections
import fnmatch
import random
import sys

import eco_patch
from eco_patch import Netlist, SCAN_PINS, log, match_registers, read_dump, read_liberty, read_verilog


def apply_patch(cells, path, liberty):
    """The database's cells with the patch applied, as flow/eco_repairs.tcl applies it."""
    cells = collections.OrderedDict((name, {"master": c["master"], "pins": dict(c["pins"]), "x": c["x"], "y": c["y"]})
                                    for name, c in cells.items())
    removed = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if kind in ("register", "cell"):
            cells[fields[1]] = {"master": fields[2], "pins": {}, "x": 0, "y": 0}
        elif kind in ("connect", "reconnect"):
            if fields[1] not in cells:
                raise ValueError(f"patch names cell {fields[1]}, which does not exist")
            cells[fields[1]]["pins"][fields[2]] = fields[3]
        elif kind == "remove":
            removed.append(fields[1])
        elif kind != "net":
            raise ValueError(f"unread patch line {line!r}")
    for name in removed:
        del cells[name]
    return cells


def find_loop(netlist):
    """A combinational loop of the netlist, as a list of nets, or None."""
    state = {}
    for start in netlist.driver:
        if start in state:
            continue
        stack = [(start, iter(()))]
        state[start] = 1
        path = [start]
        name, _ = netlist.driver[start]
        stack[-1] = (start, iter([] if netlist.is_leaf_driver(name) else
                                 [n for p, n in netlist.cells[name]["pins"].items()
                                  if n is not None and netlist.direction(netlist.cells[name]["master"], p) == "input"]))
        while stack:
            net, inputs = stack[-1]
            following = next(inputs, None)
            if following is None:
                state[net] = 2
                stack.pop()
                path.pop()
                continue
            if following not in netlist.driver:
                continue
            if state.get(following) == 1:
                return path[path.index(following):]
            if following in state:
                continue
            state[following] = 1
            path.append(following)
            name, _ = netlist.driver[following]
            stack.append((following, iter([] if netlist.is_leaf_driver(name) else
                                           [n for p, n in netlist.cells[name]["pins"].items()
                                            if n is not None and netlist.direction(netlist.cells[name]["master"], p) == "input"])))
    return None


def main():
    parser = argparse.ArgumentParser(description="Compares every register input of a patched database with the new netlist.")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--dump", required=True, help="connections of the database that the patch was derived for")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--ignore", nargs="*", default=[], help="database cells that the patch writer left out")
    parser.add_argument("--seed", type=int, default=2)
    parser.add_argument("--width", type=int, default=eco_patch.WIDTH, help="random states per signature")
    options = parser.parse_args()

    eco_patch.set_width(options.width)
    random.seed(options.seed)
    liberty = read_liberty(options.liberty)
    old_cells, old_ports = read_dump(options.dump)
    for name in [n for n, c in old_cells.items() if (c["master"] not in liberty and not c["pins"])
                 or any(fnmatch.fnmatchcase(n, pattern) for pattern in options.ignore)]:
        del old_cells[name]
    patched_cells = apply_patch(old_cells, options.patch, liberty)
    new_cells, new_ports = read_verilog(options.new)
    seeds = {}
    old = Netlist(old_cells, old_ports, liberty, seeds)
    patched = Netlist(patched_cells, old_ports, liberty, seeds)
    new = Netlist(new_cells, new_ports, liberty, seeds)

    # Loops first, since the signatures of a loop never settle
    loop = find_loop(patched)
    if loop:
        raise ValueError(f"the patched database has a combinational loop through {len(loop)} nets: {' '.join(loop[:6])}")
    log("no combinational loop in the patched database")

    # Pair the registers as the patch writer does, then compare the signature of every
    # functional input; the registers that the patch adds pair with themselves
    added, left = match_registers(old, new, by_base=True)
    if left:
        raise ValueError(f"database registers without a partner: {' '.join(left[:5])}")
    missing = [n for n in added if n not in patched_cells]
    if missing:
        raise ValueError(f"the patch does not add the new registers {' '.join(missing[:5])}")
    for name in added:
        new.alias[name] = name
    compared = 0
    differ = []
    for name, cell in new_cells.items():
        if not new.is_register(name):
            continue
        for pin, net in cell["pins"].items():
            entry = new.pin_entry(cell["master"], pin)
            if entry["direction"] != "input" or entry["clock"] or pin in SCAN_PINS or net is None:
                continue
            other = patched_cells[new.alias[name]]["pins"].get(pin)
            compared += 1
            if other is None or patched.net_signature(other) != new.net_signature(net):
                differ.append(f"{name}/{pin}")
    if differ:
        raise ValueError(f"{len(differ)} of {compared} register inputs differ: {' '.join(differ[:10])}")
    log(f"PASS, {compared} register inputs of {len(new_cells)} cells agree over {eco_patch.WIDTH} random states")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        sys.exit(f"eco patch check: FAIL, {error}")
