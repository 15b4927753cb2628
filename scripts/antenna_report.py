#!/usr/bin/env python3
"""Counts the items of a KLayout antenna report and fails above a ratio bar.

antenna_report.py REPORT.lyrdb [--allow RATIO]

An item's ratio is the largest of its values named *_ratio or sum_*: the
kit's Ant.b and Ant.d rules judge the cumulative sums, which can be over the
bar where each layer's own ratio is under it. An item whose ratio cannot be
read from the report counts as over the bar.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--allow", type=float, default=200.0)
    args = parser.parse_args()

    path = Path(args.report)
    if not path.is_file():
        print(f"ANTENNA FAIL: no report at {path}")
        sys.exit(1)
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        print(f"ANTENNA FAIL: {path} does not parse: {error}")
        sys.exit(1)
    items = root.find("items")
    if items is None:
        print(f"ANTENNA FAIL: {path} has no items section")
        sys.exit(1)

    counts = Counter()
    over = Counter()
    worst = 0.0
    for item in items.findall("item"):
        category = (item.findtext("category") or "?").strip("'")
        counts[category] += 1
        ratios = []
        for value in item.iter("value"):
            match = re.match(r"\[#(\w+)\] float: ([0-9.]+(?:e[+-]?[0-9]+)?)$", (value.text or "").strip())
            if match and (match.group(1).endswith("_ratio") or match.group(1).startswith("sum_")):
                ratios.append(float(match.group(2)))
        ratio = max(ratios) if ratios else None
        if ratio is None or ratio > args.allow:
            over[category] += 1
        if ratio is not None:
            worst = max(worst, ratio)

    for category in sorted(counts):
        print(f"{category:20s} {counts[category]:6d} items, {over[category]} over {args.allow:g} or unread")
    total = sum(counts.values())
    failed = sum(over.values())
    print(f"antenna: {total} items, worst readable ratio {worst:.1f}, {failed} over {args.allow:g} or unread")
    if failed:
        print("ANTENNA FAIL")
        sys.exit(1)
    print("ANTENNA PASS")


if __name__ == "__main__":
    main()
