#!/usr/bin/env python3
# Count the markers of KLayout DRC reports (.lyrdb)
#
# drc_markers.py --name NAME [--cut X0,Y0,X1,Y1 ... --die X0,Y0,X1,Y1 --cut-cell REGEX]
#   [--note RULE=REASON ...] [--cell-note RULE@CELL_REGEX@MAX=REASON ...]
#   [--max-value RULE_PREFIX=LIMIT ...] REPORT...
#
# Every marker counts, except:
#  - one of a rule given by --note (prefix match), which is listed with its reason;
#  - one of a rule given by --cell-note inside a cell (each orientation variant on its
#    own) matching its pattern, as long as that cell holds no more than MAX of them: a
#    kit cell's own count, measured on the cell alone; a cell with more counts all;
#  - one within 1 um of a window's cut line (a side of a --cut box that is not on the
#    die's edge), where clipping, not the layout, makes the shape; these are listed.
#    Only markers in cells whose name matches --cut-cell are judged so, since the
#    others' coordinates are their cell's own;
#  - one of a rule given by --max-value whose largest cumulative metal ratio lies at or
#    under that limit, listed; a marker of such a rule without a ratio counts.
# A report that can't be read, a marker without a shape, or no report at all fails.
import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ET

EDGE = 1.0


def box(text):
    values = [float(v) for v in text.split(",")]
    if len(values) != 4:
        raise argparse.ArgumentTypeError(f"'{text}' is not X0,Y0,X1,Y1")
    return values


def shape_box(text):
    points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", text)
    if not points:
        return None
    xs = [float(x) for x, _ in points]
    ys = [float(y) for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def near_cut(marker, cuts, die):
    x0, y0, x1, y1 = marker
    for cx0, cy0, cx1, cy1 in cuts:
        if x1 < cx0 - EDGE or x0 > cx1 + EDGE or y1 < cy0 - EDGE or y0 > cy1 + EDGE:
            continue
        for position, low, high, on_die in (
            (cx0, x0, x1, abs(cx0 - die[0]) < EDGE),
            (cx1, x0, x1, abs(cx1 - die[2]) < EDGE),
        ):
            if not on_die and low - EDGE <= position <= high + EDGE:
                return True
        for position, low, high, on_die in (
            (cy0, y0, y1, abs(cy0 - die[1]) < EDGE),
            (cy1, y0, y1, abs(cy1 - die[3]) < EDGE),
        ):
            if not on_die and low - EDGE <= position <= high + EDGE:
                return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--cut", type=box, action="append", default=[])
    parser.add_argument("--die", type=box)
    parser.add_argument("--cut-cell", default="")
    parser.add_argument("--cell-note", action="append", default=[])
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("--max-value", action="append", default=[])
    parser.add_argument("reports", nargs="*")
    options = parser.parse_args()
    name = options.name

    def fail(message):
        print(f"{name}: FAIL, {message}")
        sys.exit(1)

    if not options.reports:
        fail("no report given")
    if options.cut and not options.die:
        fail("--cut needs --die")
    notes = {}
    for entry in options.note:
        rule, _, reason = entry.partition("=")
        if not rule or not reason:
            fail(f"--note '{entry}' is not RULE=REASON")
        notes[rule] = reason
    cell_notes = []
    for entry in options.cell_note:
        spec, _, reason = entry.partition("=")
        parts = spec.split("@")
        if len(parts) != 3 or not reason or not parts[2].isdigit():
            fail(f"--cell-note '{entry}' is not RULE@CELL_REGEX@MAX=REASON")
        cell_notes.append((parts[0], re.compile(parts[1]), int(parts[2]), reason))
    limits = {}
    for entry in options.max_value:
        rule, _, limit = entry.partition("=")
        try:
            limits[rule] = float(limit)
        except ValueError:
            fail(f"--max-value '{entry}' is not RULE=NUMBER")

    counted = collections.Counter()
    noted = collections.Counter()
    at_cut = collections.Counter()
    in_cell = collections.Counter()
    markers = []
    under = collections.Counter()
    worst = {}
    places = collections.defaultdict(list)
    for report in options.reports:
        try:
            root = ET.parse(report).getroot()
        except (OSError, ET.ParseError) as error:
            fail(f"{report} can't be read: {error}")
        items = root.find("items")
        if items is None:
            fail(f"{report} has no items section")
        for item in items.findall("item"):
            rule = (item.findtext("category") or "").strip("'\"")
            cell = item.findtext("cell") or ""
            if not rule:
                fail(f"{report} holds a marker without a rule")
            values = [v.text or "" for v in item.iter("value")]
            shapes = [shape_box(v) for v in values if re.match(r"\s*(polygon|box|edge|edge-pair|path)", v)]
            shapes = [s for s in shapes if s]
            # The antenna deck's values are named ratios, "[#sum_m1_m4] float: 245.1"; the
            # marker's figure is its largest cumulative metal ratio.
            numbers = []
            for v in values:
                match = re.match(r"\s*\[#(sum_m1_\w+|m1_ratio)\]\s*float:\s*(-?[\d.]+(?:e-?\d+)?)\s*$", v)
                if match:
                    numbers.append(float(match.group(2)))
            if not shapes:
                fail(f"{report}: a {rule} marker has no shape ({values})")
            marker = (min(s[0] for s in shapes), min(s[1] for s in shapes),
                      max(s[2] for s in shapes), max(s[3] for s in shapes))
            markers.append((rule, cell, marker, numbers))
        print(f"{name}: read {report}")

    # Markers of a --cell-note rule in each matching cell, orientation variants apart
    per_cell = collections.Counter()
    for rule, cell, _, _ in markers:
        for rule_prefix, pattern, _, _ in cell_notes:
            if rule.startswith(rule_prefix) and pattern.match(cell.split(":")[0]):
                per_cell[(rule_prefix, cell)] += 1
    for rule, cell, marker, numbers in markers:
        note = next((r for r in notes if rule.startswith(r)), None)
        cell_note = next((c for c in cell_notes if rule.startswith(c[0]) and c[1].match(cell.split(":")[0])
                          and per_cell[(c[0], cell)] <= c[2]), None)
        limit = next((limits[r] for r in limits if rule.startswith(r)), None)
        if note:
            noted[note] += 1
        elif cell_note:
            in_cell[(rule, cell.split(":")[0], cell_note[2], cell_note[3])] += 1
        elif options.cut and re.match(options.cut_cell, cell.split(":")[0]) and near_cut(marker, options.cut, options.die):
            at_cut[rule] += 1
        elif limit is not None and numbers and max(numbers) <= limit:
            under[rule] += 1
            worst[rule] = max(worst.get(rule, 0.0), max(numbers))
        else:
            counted[rule] += 1
            if numbers:
                worst[rule] = max(worst.get(rule, 0.0), max(numbers))
            if len(places[rule]) < 5:
                places[rule].append("(%.3f, %.3f) in %s" % (marker[0], marker[1], cell))

    for rule, count in sorted(noted.items()):
        print(f"{name}: noted, not counted: {count} markers of {rule}: {notes[rule]}")
    for (rule, cell, most, reason), count in sorted(in_cell.items()):
        print(f"{name}: noted, not counted: {count} markers of {rule} inside {cell} (at most {most} a variant): {reason}")
    for rule, count in sorted(at_cut.items()):
        print(f"{name}: not counted: {count} markers of {rule} within {EDGE} um of a window's cut line")
    for rule, count in sorted(under.items()):
        print(f"{name}: not counted: {count} markers of {rule} at or under the value {limits[next(r for r in limits if rule.startswith(r))]}"
              f" (worst {worst[rule]:.1f})")
    for rule, count in sorted(counted.items()):
        extra = f", worst value {worst[rule]:.1f}" if rule in worst else ""
        print(f"{name}: {count} markers of {rule}{extra}, at {'; '.join(places[rule])}")
    total = sum(counted.values())
    if total:
        fail(f"{total} markers of {len(counted)} rules")
    print(f"{name}: PASS, no marker counted in {len(options.reports)} reports")


if __name__ == "__main__":
    main()
