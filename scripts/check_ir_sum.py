#!/usr/bin/env python3
"""Static IR drop of the slice and the top, summed on each rail, against the specification's 3% of 1.2 V.

python3 scripts/check_ir_sum.py [--slice REPORT] [--top REPORT]
"""

import argparse
import json
import sys
from pathlib import Path

RAILS = ["VDD", "VSS"]
SUPPLY_MV = 1200.0


def figure(figures, name):
    """A figure's value, as report.json gives it at the top or under a check."""
    value = figures.get(name)
    if isinstance(value, dict):
        value = value.get("value")
    return float(value) if isinstance(value, (int, float)) else None


def drops(path, level):
    """Drop in mV and its source for each rail, or the reason there is none."""
    if not path.is_file():
        return None, f"no report at {path}"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        return None, f"{path} cannot be read ({error})"
    if report.get("name") != level:
        return None, f"{path} is the report of {report.get('name')!r}, not {level}"
    if report.get("early"):
        return None, f"{path} is an early run, which has no IR drop"
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or check.get("status") not in ("pass", "fail"):
        status = check.get("status") if isinstance(check, dict) else "not run"
        return None, f"the ir check of {path} is {status}"

    # A rail's own figure where the report has one, else the worst rail's,
    # which bounds every rail
    figures = dict(report.get("figures", {}))
    figures.update(check.get("figures", {}))
    found = {}
    for rail in RAILS:
        for stem, source in ((f"ir_drop_{rail}", rail), (f"ir_drop_{rail.lower()}", rail), ("ir_drop", "worst rail")):
            millivolts = figure(figures, f"{stem}_mv")
            percent = figure(figures, f"{stem}_pct")
            if millivolts is None and percent is not None:
                millivolts = percent * SUPPLY_MV / 100
            if millivolts is not None:
                found[rail] = (millivolts, source)
                break
        else:
            return None, f"{path} gives no IR drop figure for {rail}"
    return found, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", default="build/signoff/mps_slice/report.json")
    parser.add_argument("--top", default="build/signoff/mps_top/report.json")
    parser.add_argument("--top-name", default="mps_top", help="the top's sign-off configuration (mps_top_blocked for the ECO's top)")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply on each rail")
    args = parser.parse_args()

    levels = {"mps_slice": Path(args.slice), "mps_top": Path(args.top)}
    names = {"mps_slice": "mps_slice", "mps_top": args.top_name}
    figures, failures = {}, []
    for level, path in levels.items():
        found, reason = drops(path, names[level])
        if found is None:
            failures.append(reason)
        else:
            figures[level] = found
            print(f"{level:10} {path}")

    limit = args.limit * SUPPLY_MV / 100
    if len(figures) == len(levels):
        print(f"\n{'rail':5} {'slice mV':>9} {'top mV':>9} {'sum mV':>9} {'sum':>7}  limit {limit:.1f} mV ({args.limit:.0f}% of 1.2 V)")
        for rail in RAILS:
            slice_mv, slice_source = figures["mps_slice"][rail]
            top_mv, top_source = figures["mps_top"][rail]
            total = slice_mv + top_mv
            print(f"{rail:5} {slice_mv:9.2f} {top_mv:9.2f} {total:9.2f} {100 * total / SUPPLY_MV:6.2f}%")
            for level, source in (("mps_slice", slice_source), ("mps_top", top_source)):
                if source != rail:
                    print(f"      note: {level} gives no figure for {rail} alone, so its worst rail stands in")
            if total > limit:
                failures.append(f"{rail}: {total:.2f} mV summed, limit {limit:.1f} mV")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print("IR SUM " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
