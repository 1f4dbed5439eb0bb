#!/usr/bin/env python3
# Frozen-table exceptions of a netlist ECO, from its patch

import argparse
import re
import sys

BEGIN = "# Cells that the ECO adds to the clock tree or removes, written by flow/eco_frozen.py"
END = "# End of the cells written by flow/eco_frozen.py"


def main():
    parser = argparse.ArgumentParser(description="Writes the [frozen] exceptions of the ECO configuration.")
    parser.add_argument("--patch", required=True, help="patch file of flow/eco_patch.py")
    parser.add_argument("--clock-buffer", required=True, nargs="+", help="names of the ECO's leaf buffers")
    parser.add_argument("--reason", help="reason, with {registers}, {buffers} and {removed} for the counts")
    parser.add_argument("--config", required=True, help="sign-off configuration to rewrite")
    options = parser.parse_args()

    removed = []
    registers = []
    for line in open(options.patch):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "remove":
            removed.append(fields[1])
        elif fields[0] == "register":
            registers.append(fields[1])
    if not registers or (not removed and not options.reason):
        sys.exit(f"eco frozen: FAIL, {options.patch} lists {len(removed)} removed cells and {len(registers)} registers")

    # Names as sign-off prints them, without the database's escapes
    def printed(name):
        return name.replace("\\", "")

    names = options.clock_buffer + [printed(n) for n in registers] + [printed(n) for n in removed]
    lines = [BEGIN, "except = ["]
    for index in range(0, len(names), 6):
        lines.append("  " + ", ".join(f'"{n}"' for n in names[index:index + 6]) + ",")
    lines.append("]")
    if options.reason:
        reason = options.reason.format(registers=len(registers), buffers=len(options.clock_buffer), removed=len(removed))
    else:
        reason = (f"The ECO adds the {len(registers)} SEARCH_EXPONENT flip-flops as new clock sinks, clocked from "
                  f"their own leaf buffer {options.clock_buffer[0]} on the register file's gated branch so that no leaf "
                  f"goes over the fanout limit of 8, and removes the {len(removed)} gates of the old read-multiplexer "
                  f"cones that no register reads once the changed read-data inputs take their new cones.")
    lines.append(f'reason = "{reason}"')
    lines.append(END)

    text = open(options.config).read()
    block = "\n".join(lines)
    if BEGIN in text:
        pattern = re.compile(re.escape(BEGIN) + ".*?" + re.escape(END), re.S)
        text = pattern.sub(lambda match: block, text)
    else:
        marker = 'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]'
        if marker not in text:
            sys.exit(f"eco frozen: FAIL, {options.config} has no [frozen] keep line")
        text = text.replace(marker, marker + "\n" + block, 1)
    open(options.config, "w").write(text)
    print(f"eco frozen: {len(registers) + len(options.clock_buffer)} cells added to the clock tree and {len(removed)} removed, "
          f"written to {options.config}")


if __name__ == "__main__":
    main()
