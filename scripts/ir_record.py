# Static drop tables for the run records
#
# Usage: python3 scripts/ir_record.py WORK [--config signoff/acq_chip_common.toml] [--scale 1.25]
# WORK is the power-windows work folder (build/power_work/windows), whose ir_*.log hold
# one line a rail and window from ir_windows.tcl. The script prints the feed points of
# each rail from the sign-off configuration's [power.sources], then a table a rail of
# every window's power, its drop at the window's power and at SCALE times it (the drop
# scales with the load), and the worst node, as reStructuredText.

import argparse
import glob
import os
import re
import sys
import tomllib

LIMIT_PCT = 2.0

parser = argparse.ArgumentParser()
parser.add_argument("work")
parser.add_argument("--config", default="signoff/acq_chip_common.toml")
parser.add_argument("--scale", type=float, default=1.25)
arguments = parser.parse_args()


def fail(message):
    print(f"ir_record: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


line_form = re.compile(
    r"^ir_windows: (\S+) (\S+)\s+power\s+([0-9.]+) mW, SRAMs\s+([0-9.]+) mW, drop\s+([0-9.]+) mV \(([0-9.]+)%\) at (\S+) \(([-0-9.]+) ([-0-9.]+)\)$")
drops = {}
logs = sorted(glob.glob(os.path.join(arguments.work, "ir_*.log")))
if not logs:
    fail(f"no ir_*.log in {arguments.work}")
for log in logs:
    for line in open(log):
        line = line.rstrip("\n")
        if not line.startswith("ir_windows: V"):
            continue
        match = line_form.match(line)
        if not match:
            fail(f"unread line in {log}: {line}")
        net, window = match.group(1), match.group(2)
        drops[(net, window)] = (float(match.group(3)), float(match.group(4)), float(match.group(5)),
                                float(match.group(6)), match.group(7), float(match.group(8)), float(match.group(9)))
if not drops:
    fail(f"no drop line in {arguments.work}")

try:
    sources = tomllib.load(open(arguments.config, "rb"))["power"]["sources"]
except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
    fail(f"no [power.sources] in {arguments.config}: {error}")

nets = sorted({net for net, _ in drops})
windows = sorted({window for _, window in drops}, key=lambda w: -drops.get((nets[0], w), (0,))[0])
for net in nets:
    if net not in sources:
        fail(f"{net} has no feed points in {arguments.config}")
    points = ", ".join(f"{layer} ({x:.2f}, {y:.2f})" for layer, x, y in sources[net])
    print(f"{net} is fed at {len(sources[net])} points, each on the grid wire nearest its core supply pad, in um: {points}.")
    print()

for net in nets:
    print(f".. list-table:: {net}: static drop by window, limit {LIMIT_PCT:g}% at {arguments.scale:g} times the power")
    print("   :header-rows: 1")
    print()
    for number, cell in enumerate(["Window", "Power", "SRAMs", "Drop at 1x", f"Drop at {arguments.scale:g}x",
                                   "Worst node (um)"]):
        print(("   * - " if number == 0 else "     - ") + cell)
    for window in windows:
        if (net, window) not in drops:
            fail(f"no drop of {net} in window {window}")
        power, srams, millivolts, percent, node, x, y = drops[(net, window)]
        print(f"   * - {window}")
        print(f"     - {power:.2f} mW")
        print(f"     - {srams:.2f} mW")
        print(f"     - {millivolts:.3f} mV ({percent:.3f}%)")
        print(f"     - {percent * arguments.scale:.3f}%")
        print(f"     - {node} ({x:.1f}, {y:.1f})")
    print()
