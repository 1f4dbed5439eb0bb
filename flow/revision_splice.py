#!/usr/bin/env python3
# Routed net splice into the patched DEF

import argparse
import sys


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def net_entries(lines, names):
    """Return {name: (first, last)} line spans of the named nets in the NETS section."""
    spans = {}
    inside = False
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside and line.lstrip().startswith("- "):
            name = line.split()[1]
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            if name in names:
                spans[name] = (first, index)
        index += 1
    missing = sorted(set(names) - set(spans))
    if missing:
        sys.exit(f"revision splice: nets not found: {' '.join(missing)}")
    return spans


def split_entry(lines):
    """Split a net entry into its connections and its routing."""
    text = " ".join(line.strip() for line in lines)
    head, plus, rest = text.partition(" + ")
    return head, plus + rest


def section(lines, keyword):
    start = next(i for i, line in enumerate(lines) if line.startswith(keyword + " "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END " + keyword))
    return lines[start:end + 1]


parser = argparse.ArgumentParser()
parser.add_argument("mode", choices=["splice", "verify"])
parser.add_argument("--nets", required=True)
parser.add_argument("--patched", help="DEF that the nets go into")
parser.add_argument("--routed", help="DEF of the scratch session, with the nets routed")
parser.add_argument("--out")
parser.add_argument("--spliced", help="DEF written by the splice")
parser.add_argument("--written", help="DEF written from the trial database")
args = parser.parse_args()
names = read_lines(args.nets)
names = [name for name in names if name]

if args.mode == "splice":
    patched = read_lines(args.patched)
    routed = read_lines(args.routed)

    # Check that the scratch session kept the vias and the connections
    if section(patched, "VIAS") != section(routed, "VIAS"):
        sys.exit("revision splice: the scratch DEF has other vias than the patched DEF")
    patched_spans = net_entries(patched, names)
    routed_spans = net_entries(routed, names)
    for name in names:
        first, last = patched_spans[name]
        patched_head, _ = split_entry(patched[first:last + 1])
        first, last = routed_spans[name]
        routed_head, routing = split_entry(routed[first:last + 1])
        if patched_head != routed_head:
            sys.exit(f"revision splice: {name} has other connections in the scratch DEF")
        if "+ ROUTED" not in routing:
            sys.exit(f"revision splice: {name} is not routed in the scratch DEF")
        print(f"revision splice: {name}: {last - first + 1} lines of wiring taken")

    # Replace the entries from the last one up, so that earlier spans stay valid
    spliced = list(patched)
    for name in sorted(names, key=lambda name: patched_spans[name][0], reverse=True):
        first, last = patched_spans[name]
        routed_first, routed_last = routed_spans[name]
        spliced[first:last + 1] = routed[routed_first:routed_last + 1]
    with open(args.out, "w") as handle:
        handle.write("\n".join(spliced))
    print(f"revision splice: {args.out} written")

else:
    spliced = read_lines(args.spliced)
    written = read_lines(args.written)
    spliced_spans = net_entries(spliced, names)
    written_spans = net_entries(written, names)
    failures = 0
    for name in names:
        first, last = spliced_spans[name]
        expected = split_entry(spliced[first:last + 1])
        first, last = written_spans[name]
        found = split_entry(written[first:last + 1])
        same = expected == found
        print(f"revision splice: {name}: {'same wiring' if same else 'DIFFERENT wiring'} in {args.written}")
        failures += not same
    sys.exit(1 if failures else 0)
