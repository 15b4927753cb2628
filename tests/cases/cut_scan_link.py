#!/usr/bin/env python3
"""Copies a netlist with one scan chain cut in the middle, for the scan shift selftest."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import scan_shift_sim as scan  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="mps_slice")
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--liberty", type=Path, default=scan.LIBERTY)
    parser.add_argument("netlist", type=Path, help="netlist (.v) or database (.odb)")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    netlist = args.netlist
    if netlist.suffix == ".odb":
        args.output.parent.mkdir(parents=True, exist_ok=True)
        netlist = scan.netlist_from_odb(netlist.resolve(), args.output.parent, 600)

    # The flop in the middle of the chain loses its scan input
    modules = scan.read_netlists([netlist])
    tracer = scan.Tracer(modules, scan.read_liberty(args.liberty))
    segment = tracer.trace(args.top, f"scan_in[{args.chain}]")
    if segment.error or len(segment.own) < 3:
        sys.exit(f"cut_scan_link: chain {args.chain} of {netlist} is not a plain chain to cut")
    position = len(segment.own) // 2
    victim = segment.own[position]

    text = netlist.read_text()
    name = re.escape("\\" + victim) + r"\s" if not re.fullmatch(r"[A-Za-z_][\w$]*", victim) else \
        r"\b" + re.escape(victim) + r"\s*\("
    found = re.search(r"^\s*sg13g2_sdf\w+\s+" + name, text, re.M)
    if not found:
        sys.exit(f"cut_scan_link: instance {victim} not found in {netlist}")
    end = text.index(";", found.end())
    pin = re.compile(r"\.SCD\s*\(([^)]*)\)").search(text, found.end(), end)
    if not pin:
        sys.exit(f"cut_scan_link: {victim} has no SCD connection")
    text = text[:pin.start(1)] + "1'b0" + text[pin.end(1):]

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"cut chain {args.chain} at {victim}, flop {position + 1} of {len(segment.own)}: SCD tied low")


if __name__ == "__main__":
    main()
