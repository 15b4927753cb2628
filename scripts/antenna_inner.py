"""Largest unprotected cumulative antenna ratio behind each input pin of a block.

python3 scripts/antenna_inner.py LOG [--limit RATIO]

Reads the log of scripts/antenna_inner.tcl. For every signal input, the
largest cumulative metal ratio that the block's own wires give a gate behind
the pin on a layer where no diode joins: the level above adds its own wire to
this, unseen by its checker. A layer counts when the checker's
required cumulative ratio there is the plain rule (no diode joins below it).
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--rule", type=float, default=200.0)
    parser.add_argument("--limit", type=float)
    args = parser.parse_args()

    worst = {}
    pin = None
    lines = open(args.log).read().splitlines()
    for index, line in enumerate(lines):
        if line.startswith("PIN "):
            pin = line[4:]
            worst.setdefault(pin, 0.0)
            continue
        match = re.match(r"\s+Cumulative area ratio:\s+([\d.]+)$", line)
        if not match or index + 1 >= len(lines):
            continue
        required = re.match(r"\s+Required ratio:\s+([\d.]+) \(Cumulative area\)", lines[index + 1])
        if required and 0 < float(required.group(1)) <= args.rule and pin is not None:
            worst[pin] = max(worst[pin], float(match.group(1)))
    if not worst:
        sys.exit("ANTENNA INNER FAIL: no input pin in the log")

    ranked = sorted(worst.items(), key=lambda item: -item[1])
    for name, ratio in ranked[:10]:
        print(f"{name:28s} {ratio:8.2f}")
    name, ratio = ranked[0]
    print(f"antenna inner: {len(worst)} input pins, largest unprotected cumulative ratio {ratio:.2f} at {name}")
    if args.limit is not None and ratio > args.limit:
        print(f"ANTENNA INNER FAIL: {ratio:.2f} over {args.limit:.2f}")
        sys.exit(1)


main()
