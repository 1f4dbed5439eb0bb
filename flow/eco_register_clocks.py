#!/usr/bin/env python3
# Clock groups of an ECO's new registers

import argparse
import collections
import sys

from eco_patch import read_dump, read_verilog


def main():
    parser = argparse.ArgumentParser(description="Groups an ECO's new registers by their clock in the new netlist.")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--patch", required=True, help="patch file of flow/eco_patch.py")
    parser.add_argument("--dump", required=True, help="connections of the database (flow/eco_dump.tcl)")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    cells, _ = read_verilog(options.new)
    old_cells, _ = read_dump(options.dump)
    added = [line.split("\t")[1] for line in open(options.patch) if line.startswith("register\t")]

    # Group the new registers by clock net and unit
    groups = collections.defaultdict(list)
    for name in added:
        clock = cells[name]["pins"].get("CLK")
        if clock is None:
            sys.exit(f"eco clocks: FAIL, new register {name} has no CLK net")
        groups[(clock, ".".join(name.split(".")[0:2]))].append(name)

    # Registers of the database on the same clock net and in the same unit can anchor them
    with open(options.out, "w") as out:
        for (clock, unit), names in sorted(groups.items()):
            prefix = unit.split(".")
            candidates = sorted(n for n, c in cells.items()
                                if n not in added and n in old_cells and c["pins"].get("CLK") == clock
                                and n.split(".")[0:2] == prefix)
            if not candidates:
                sys.exit(f"eco clocks: FAIL, no database register shares clock {clock} with {' '.join(names)}")
            out.write(f"group\t{clock}\t{' '.join(sorted(names))}\t{' '.join(candidates)}\n")
            print(f"eco clocks: {len(names)} new registers on {clock} in {unit}, "
                  f"{len(candidates)} database registers beside them", flush=True)


if __name__ == "__main__":
    main()
