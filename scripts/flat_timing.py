#!/usr/bin/env python3
"""Flat setup and hold of the top with its four slices, in sta.

python3 scripts/flat_timing.py [--signoff build/signoff | --placed DIR] [--extra-sdc FILE] [--out DIR]
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

FLOW_LIB = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib"
KIT_LIB = Path("build/kit/sg13g2_sram/lib")
MACROS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
          "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]
# Cell library, SRAM view suffix and the sign-off run's parasitics for each corner
CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", "slow_1p08V_125C", "slow_1p08V_125C.spef"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "fast_1p32V_m55C", "fast_1p32V_m40C.spef"),
}
MODES = ["func", "shift"]
SDC = "constraints/mps_top.sdc"
LINE = re.compile(r"^flat: (\S+) ?(.*)$")


def libraries(corner):
    cells, suffix, _ = CORNERS[corner]
    return [FLOW_LIB / cells] + [KIT_LIB / f"{macro}_{suffix}.lib" for macro in MACROS]


def views(args, corner):
    """Netlists and parasitics of both levels, and whether the clocks are built."""
    if args.placed:
        folder = Path(args.placed)
        return {"FLAT_TOP_NETLIST": folder / "mps_top.v", "FLAT_SLICE_NETLIST": folder / "mps_slice.v",
                "FLAT_TOP_SPEF": folder / "mps_top.spef", "FLAT_SLICE_SPEF": folder / "mps_slice.spef",
                "FLAT_PROPAGATED": "0"}
    folder = Path(args.signoff)
    return {"FLAT_TOP_NETLIST": folder / "mps_top/layout/final.v",
            "FLAT_SLICE_NETLIST": folder / "mps_slice/layout/final.v",
            "FLAT_TOP_SPEF": folder / "mps_top/parasitics" / CORNERS[corner][2],
            "FLAT_SLICE_SPEF": folder / "mps_slice/parasitics" / CORNERS[corner][2],
            "FLAT_PROPAGATED": "1"}


def session(args, mode, corner):
    """One sta run; returns its figures or the reason it failed."""
    out = Path(args.out)
    stem = out / f"{mode}_{corner}"
    files = views(args, corner)
    inputs = [files[key] for key in ("FLAT_TOP_NETLIST", "FLAT_SLICE_NETLIST", "FLAT_TOP_SPEF", "FLAT_SLICE_SPEF")]
    inputs += libraries(corner) + [Path(SDC)] + [Path(extra) for extra in args.extra_sdc]
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        return None, f"missing {', '.join(missing)}"

    env = dict(os.environ, SIGNOFF_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=str(stem), FLAT_SDC=SDC,
               FLAT_LIBS=" ".join(str(lib) for lib in libraries(corner)),
               FLAT_EXTRA_SDC=" ".join(args.extra_sdc))
    env.update({key: str(value) for key, value in files.items()})
    try:
        run = subprocess.run(["sta", "-no_init", "-exit", "-threads", "2", "scripts/flat_timing.tcl"],
                             env=env, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return None, f"no result within {args.timeout} s"
    except FileNotFoundError:
        return None, "sta is not installed"
    log = run.stdout + run.stderr
    Path(f"{stem}.log").write_text(log)

    figures = {"period": {}, "paths": [], "unparsed": [], "black_boxes": [], "warnings": []}
    for line in log.splitlines():
        if line.startswith("Error"):
            figures["unparsed"].append(line)
        if "Creating black box" in line:
            figures["black_boxes"].append(line)
        elif line.startswith("Warning"):
            figures["warnings"].append(line)
        found = LINE.match(line)
        if not found:
            continue
        key, value = found[1], found[2].split()
        if key == "period" and len(value) == 2:
            figures["period"][value[0]] = float(value[1])
        elif key in ("setup", "hold") and len(value) == 1:
            figures[key] = float(value[0])
        elif key == "path" and len(value) == 4:
            figures["paths"].append((value[0], float(value[1]), value[2], value[3], f"{mode}/{corner}"))
        elif key == "unannotated" and value:
            figures["unannotated"] = (int(value[0]), value[1] if len(value) > 1 else "")
        elif key == "done" and not value:
            figures["done"] = True
        else:
            figures["unparsed"].append(line)
    if run.returncode != 0 or "done" not in figures:
        return None, f"sta stopped (exit {run.returncode}), see {stem}.log"
    if figures["black_boxes"]:
        return None, f"{len(figures['black_boxes'])} cells have no netlist or Liberty, see {stem}.log"
    # A SPEF that does not fit its netlist only warns
    if figures["warnings"]:
        return None, f"{len(figures['warnings'])} warnings, first '{figures['warnings'][0]}' in {stem}.log"
    if figures["unparsed"]:
        return None, f"unread line '{figures['unparsed'][0]}' in {stem}.log"
    expected = ["setup", "hold"] if corner == "slow" else ["hold"]
    absent = [key for key in expected + ["unannotated"] if key not in figures]
    if absent:
        return None, f"no {' or '.join(absent)} figure in {stem}.log"
    if not any(path[0] == check for path in figures["paths"] for check in expected):
        return None, f"no path across a slice boundary in {stem}.log"
    return figures, None


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--signoff", default="build/signoff", help="the folder of the sign-off runs")
    source.add_argument("--placed", help="a folder with placed netlists and estimated parasitics of both levels")
    parser.add_argument("--extra-sdc", action="append", default=[], help="read after the project's SDC")
    parser.add_argument("--out", default="build/hier/flat")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    args = parser.parse_args()
    Path(args.out).mkdir(parents=True, exist_ok=True)

    if args.placed:
        print(f"Flat timing on the placed netlists in {args.placed}, with estimated parasitics and ideal clocks.")
        print("These are not the sign-off views, so the figures are estimates.")
    else:
        print(f"Flat timing on the sign-off runs' netlists and parasitics in {args.signoff}.")
    for extra in args.extra_sdc:
        print(f"Also read: {extra}")
    print()

    failures, rows, paths = [], [], []
    for mode in MODES:
        for corner in CORNERS:
            figures, reason = session(args, mode, corner)
            if figures is None:
                failures.append(f"{mode}/{corner}: {reason}")
                rows.append((mode, corner, "-", "-", "-"))
                continue
            unannotated, first = figures["unannotated"]
            if unannotated:
                failures.append(f"{mode}/{corner}: {unannotated} loaded drivers without parasitics, first {first}")
            for check in ("setup", "hold"):
                if check in figures and figures[check] < 0:
                    failures.append(f"{check} {mode}/{corner}: worst slack {figures[check]:.3f} ns")
            periods = ", ".join(f"{clock} {period:.3f}" for clock, period in sorted(figures["period"].items()))
            rows.append((mode, corner, f"{figures['setup']:.3f}" if "setup" in figures else "",
                         f"{figures['hold']:.3f}", periods))
            paths += figures["paths"]

    print(f"{'mode':6} {'corner':6} {'setup ns':>9} {'hold ns':>9}  periods (ns)")
    for mode, corner, setup, hold, periods in rows:
        print(f"{mode:6} {corner:6} {setup:>9} {hold:>9}  {periods}")

    for check in ("setup", "hold"):
        worst = sorted((path for path in paths if path[0] == check), key=lambda path: path[1])[:10]
        print(f"\nTen worst {check} paths across a slice boundary")
        print(f"{'slack ns':>9}  {'run':11} startpoint -> endpoint")
        for _, slack, start, end, run in worst:
            print(f"{slack:9.3f}  {run:11} {start} -> {end}")
    print(f"\nFull paths: {args.out}/MODE_CORNER.setup.rpt and .hold.rpt")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print("FLAT TIMING " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
