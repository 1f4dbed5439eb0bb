#!/usr/bin/env python3
# Frozen-table exceptions of the spare cell ECO, from its log

import argparse
import re
import sys

BEGIN = "# Spare flip-flops and removed gates, written by flow/spare_frozen.py"
END = "# End of the cells written by flow/spare_frozen.py"


def main():
    parser = argparse.ArgumentParser(description="Writes the [frozen] exceptions of the spare cell ECO's configuration.")
    parser.add_argument("--log", required=True, help="log of flow/eco_spare_cells.tcl")
    parser.add_argument("--config", required=True, help="sign-off configuration to rewrite")
    options = parser.parse_args()

    # Read the clusters and the removed gates from the ECO's log
    clusters = []
    removed = None
    for line in open(options.log):
        match = re.match(r"eco spare: (spare_[a-z]+_\d+) at ", line)
        if match:
            clusters.append(match.group(1))
        match = re.match(r"eco spare: (\d+) gates left without a load and removed:(.*)$", line)
        if match:
            removed = match.group(2).split()
            if len(removed) != int(match.group(1)):
                sys.exit(f"spare frozen: FAIL, the log lists {len(removed)} removed gates for {match.group(1)}")
    if not clusters or removed is None:
        sys.exit(f"spare frozen: FAIL, {options.log} lists {len(clusters)} clusters and no removed-gate line")

    # Write the names as sign-off prints them, without the database's escapes
    flops = [f"{cluster}_flop{index}" for cluster in clusters for index in (0, 1)]
    names = flops + [name.replace("\\", "") for name in removed]
    lines = [BEGIN, "except = ["]
    for index in range(0, len(names), 6):
        lines.append("  " + ", ".join(f'"{name}"' for name in names[index:index + 6]) + ",")
    lines.append("]")
    reason = (f"clock_tree counts the {len(flops)} spare flip-flops of the {len(clusters)} spare clusters as added "
              f"sinks, although their clocks are tied low and no clock reaches them")
    if removed:
        reason += f", and placement counts the {len(removed)} gates that the REVISION patch left without a load"
    lines.append(f'reason = "{reason}."')
    lines.append(END)

    text = open(options.config).read()
    block = "\n".join(lines)
    if BEGIN in text:
        pattern = re.compile(re.escape(BEGIN) + ".*?" + re.escape(END), re.S)
        text = pattern.sub(lambda match: block, text)
    else:
        marker = 'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]'
        if marker not in text:
            sys.exit(f"spare frozen: FAIL, {options.config} has no [frozen] keep line")
        text = text.replace(marker, marker + "\n" + block, 1)
    open(options.config, "w").write(text)
    print(f"spare frozen: {len(flops)} spare flip-flops and {len(removed)} removed gates written to {options.config}")


if __name__ == "__main__":
    main()
