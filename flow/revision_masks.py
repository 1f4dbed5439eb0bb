#!/usr/bin/env python3
"""Masks that a metal-only change touches.

Runs KLayout's strmxor (hierarchical XOR, every layer, a layer missing on one side counted
as empty) between two GDS files, names each differing layer from the kit's layer map, and
fails if a mask outside the allowed list differs, if a line of the summary cannot be read,
if a layer is not in the map, or if the two files are the same.
"""
import argparse
import os
import re
import subprocess
import sys


def read_map(path):
    """Layer number and datatype to layer name, from the kit's GDS map."""
    names = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or line.startswith("#"):
                continue
            name, _, layer, datatype = fields
            if layer.isdigit() and datatype.isdigit():
                names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise SystemExit(f"revision_masks: FAIL, no layers read from {path}")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--allowed", required=True, help="mask names, separated by spaces")
    parser.add_argument("--map", required=True, help="the kit's GDS layer map")
    parser.add_argument("--xor", required=True, help="XOR output file (.oas)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    for path in (args.before, args.after, args.map):
        if not os.path.isfile(path):
            raise SystemExit(f"revision_masks: FAIL, {path} not found")
    names = read_map(args.map)
    allowed = set(args.allowed.split())

    command = ["strmxor", "-u", "-l", "-n", str(args.threads), args.before, args.after, args.xor]
    print("revision_masks: " + " ".join(command), flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    if result.returncode not in (0, 1):
        print(output)
        raise SystemExit(f"revision_masks: FAIL, strmxor ended with status {result.returncode}")

    # Read the summary table
    lines = output.splitlines()
    starts = [i for i, line in enumerate(lines) if line.startswith("Result summary")]
    rows = []
    misses = []
    if result.returncode == 0:
        if "No differences found" not in output:
            misses.append("strmxor found no differences but printed no such line")
    elif len(starts) != 1:
        misses.append("strmxor printed no result summary")
    else:
        table = lines[starts[0] + 1:]
        for line in table:
            text = line.strip()
            if not text or text.startswith("Layer") or set(text) == {"-"}:
                continue
            match = re.fullmatch(r"(\d+)/(\d+)\s+(?:\d+/\d+|-)\s+(\d+)\s*/\s*(\d+)", text)
            if not match:
                misses.append(f"line not read: {text}")
                continue
            layer, datatype = int(match.group(1)), int(match.group(2))
            rows.append((layer, datatype, int(match.group(3)), int(match.group(4))))

    masks = {}
    report = []
    for layer, datatype, hierarchical, flat in rows:
        name = names.get((layer, datatype))
        if name is None:
            misses.append(f"layer {layer}/{datatype} is not in the kit's map")
            name = f"{layer}/{datatype}"
        masks.setdefault(name, 0)
        masks[name] += flat
        report.append(f"{layer}/{datatype}\t{name}\t{hierarchical}\t{flat}")
    if result.returncode == 1 and not rows and not misses:
        misses.append("strmxor reported differences but listed no layer")
    if result.returncode == 0:
        misses.append("the two layouts are the same")
    for name in sorted(masks):
        if name not in allowed:
            misses.append(f"mask {name} changed ({masks[name]} differences), not in {' '.join(sorted(allowed))}")

    with open(args.report, "w") as handle:
        handle.write("layer\tname\thierarchical\tflat\n")
        handle.write("\n".join(report) + ("\n" if report else ""))
    for line in report:
        print("revision_masks: " + line)
    print(f"revision_masks: {len(masks)} masks changed: {' '.join(sorted(masks))}")
    for miss in misses:
        print(f"revision_masks: miss {miss}")
    if misses:
        print(f"revision_masks: FAIL, {len(misses)} misses")
        return 1
    print(f"revision_masks: PASS, {len(masks)} masks changed, all within {' '.join(sorted(allowed))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
