# Supply EM tables for the run records
#
# Usage: python3 scripts/em_record.py TABLE [--run NAME] [--count 10]
# TABLE is the element list that check_em.tcl writes when EM_TABLE is set (power-windows
# writes build/power_work/windows/em_elements.tsv). The script prints, for each class of
# supply element, the worst elements over all windows as reStructuredText list tables:
# layer, width or cut count, current at the run's scale, the LEF DC limit and the share
# of that limit, against the requirement's 60%.
#
# Classes: a cut of a via array is a via array; a follow-pin is a row rail; a ring
# segment is the ring; a strap or via metal beyond the ring's outer edge, between the
# ring and the pads, is a pad connection; other straps and via metal are straps.

import argparse
import re
import sys

ALLOWED_PCT = 60.0
CLASSES = ["strap", "ring", "via array", "pad connection", "row rail"]
TITLES = {
    "strap": "Straps, and the metal that via arrays land on, inside the ring",
    "ring": "Core ring segments",
    "via array": "Via arrays, by their cuts",
    "pad connection": "Pad connections: straps and via metal between the ring and the supply pads",
    "row rail": "Metal1 row rails (follow-pins)",
}

parser = argparse.ArgumentParser()
parser.add_argument("table")
parser.add_argument("--count", type=int, default=10)
arguments = parser.parse_args()


def fail(message):
    print(f"em_record: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


try:
    lines = open(arguments.table).read().splitlines()
except OSError as error:
    fail(f"cannot read {arguments.table}: {error}")
if len(lines) < 3:
    fail(f"{arguments.table} holds no element")
header = re.match(r"# check_em elements of (\S+) at (\S+) times the power; core area (\S+) (\S+) (\S+) (\S+) um$", lines[0])
if not header:
    fail(f"unread first line in {arguments.table}: {lines[0]}")
scale = float(header.group(2))
core = [float(header.group(i)) for i in range(3, 7)]
columns = lines[1].split("\t")
if columns != ["layer", "kind", "size", "current_mA", "limit_mA", "used_pct", "label", "run"]:
    fail(f"unexpected columns in {arguments.table}: {lines[1]}")


# The ring's outer edge: a strap or via metal beyond it joins the ring to a pad
ring_points = []
for line in lines[2:]:
    fields = line.split("\t")
    if len(fields) == 8 and fields[1] == "ring":
        ring_points += [(float(x), float(y)) for x, y in re.findall(r"\(([-0-9.]+) ([-0-9.]+)\)", fields[6])]
if not ring_points:
    fail(f"no ring element in {arguments.table}")
ring = (min(x for x, _ in ring_points), min(y for _, y in ring_points),
        max(x for x, _ in ring_points), max(y for _, y in ring_points))


def inside_ring(x, y):
    return ring[0] <= x <= ring[2] and ring[1] <= y <= ring[3]


elements = {name: [] for name in CLASSES}
for number, line in enumerate(lines[2:], start=3):
    fields = line.split("\t")
    if len(fields) != 8:
        fail(f"line {number} of {arguments.table} has {len(fields)} fields")
    layer, kind, size, current, limit, used, label, run = fields
    try:
        size, current, limit, used = float(size), float(current), float(limit), float(used)
    except ValueError:
        fail(f"unread number on line {number} of {arguments.table}")
    points = [(float(x), float(y)) for x, y in re.findall(r"\(([-0-9.]+) ([-0-9.]+)\)", label)]
    if kind == "via":
        via = re.match(r"\S+ \S+ ([-0-9.]+) ([-0-9.]+), \d+ cuts$", label)
        if not via:
            fail(f"unread via label on line {number}: {label}")
        points = [(float(via.group(1)), float(via.group(2)))]
        name = "via array"
    elif kind == "followpin":
        name = "row rail"
    elif kind == "ring":
        name = "ring"
    elif kind in ("stripe", "via metal"):
        if not points:
            fail(f"unread place on line {number}: {label}")
        name = "strap" if all(inside_ring(x, y) for x, y in points) else "pad connection"
    else:
        fail(f"unknown element kind '{kind}' on line {number}")
    place = " to ".join(f"({x:.2f}, {y:.2f})" for x, y in points[:2])
    window = run.rstrip("/").split("/")[-1]
    elements[name].append((used, layer, kind, size, current, limit, label.split(" ")[0], place, window))

for name in CLASSES:
    rows = sorted(elements[name], reverse=True)[: arguments.count]
    print(f".. list-table:: {TITLES[name]}: {len(elements[name])} elements, the {len(rows)} worst")
    print("   :header-rows: 1")
    print()
    for cell in ["Share of limit", "Against 60%", "Layer", "Width or cuts", f"Current at {scale:g}x",
                 "LEF limit", "Net and place (um)", "Worst window"]:
        prefix = "   * - " if cell == "Share of limit" else "     - "
        print(prefix + cell)
    for used, layer, kind, size, current, limit, net, place, window in rows:
        width = f"{size:.0f} cuts" if kind == "via" else f"{size:.2f} um"
        print(f"   * - {used:.1f}%")
        print(f"     - {used / ALLOWED_PCT:.2f}")
        print(f"     - {layer}")
        print(f"     - {width}")
        print(f"     - {current:.4f} mA")
        print(f"     - {limit:.3f} mA")
        print(f"     - {net} {place}")
        print(f"     - {window}")
    print()
    if not rows:
        print(f"No element of this class carried current in {arguments.table}.")
        print()
