#!/usr/bin/env python3
# Slack by mode and corner of two sign-off runs, as a reStructuredText table
#
# Usage: python3 scripts/slack_compare.py BEFORE/report.json AFTER/report.json [--names A B]

import argparse
import json
import re
import sys

KINDS = ("setup", "hold", "recovery", "removal")


def slacks(path):
    try:
        report = json.load(open(path))
        items = report["checks"]["slack"]["items"]
    except (OSError, KeyError, json.JSONDecodeError) as error:
        sys.exit(f"slack_compare: FAIL, no slack items in {path}: {error}")
    # Setup and hold from the run's figures, recovery and removal from its items
    values = {}
    for name, figure in report.get("figures", {}).items():
        match = re.fullmatch(r"(setup|hold)_slack_([a-z]+)_(\w+)_ns", name)
        if match:
            values[match.groups()] = figure["value"] if isinstance(figure, dict) else figure
    for item in items:
        match = re.fullmatch(r"(recovery|removal)/(\w+)/(\w+)", item["name"])
        number = re.match(r"(-?[\d.]+) ns", item.get("text", ""))
        if match and number:
            values[match.groups()] = float(number.group(1))
    if not values:
        sys.exit(f"slack_compare: FAIL, {path} has no setup, hold, recovery or removal item")
    return values


def main():
    parser = argparse.ArgumentParser(description="Compares the slack of two sign-off runs.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--names", nargs=2, default=["before", "after"])
    options = parser.parse_args()
    before = slacks(options.before)
    after = slacks(options.after)
    print(".. list-table::\n   :header-rows: 1\n")
    print(f"   * - Check\n     - Mode\n     - Corner\n     - {options.names[0]}\n     - {options.names[1]}")
    for key in sorted(set(before) | set(after), key=lambda k: (k[1], KINDS.index(k[0]), k[2])):
        kind, mode, corner = key
        cells = [f"{d[key]:+.3f} ns" if key in d else "not reported" for d in (before, after)]
        print(f"   * - {kind}\n     - ``{mode}``\n     - {corner}\n     - {cells[0]}\n     - {cells[1]}")


if __name__ == "__main__":
    main()
