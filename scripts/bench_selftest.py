#!/usr/bin/env python3
"""Runs one testbench run of mps_tb, or of the chip-buffer unit bench, on a patched copy of the RTL."""

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PERIOD_NS = "8.680"

# Top module and files of each bench, as tb/run_bench.sh builds them
BENCHES = {
    "top": ("mps_tb", [ROOT / "tb" / "mps_tb.sv", ROOT / "tb" / "mps_read_probe.sv", ROOT / "tb" / "mps_reset_skew.sv"]),
    "chipbuf": ("mps_chipbuf_tb", [ROOT / "tb" / "mps_chipbuf_tb.sv"]),
}


def cannot_run(message):
    print(f"BENCH SELFTEST ERROR: {message}")
    sys.exit(2)


def run(command, log, timeout, cwd=ROOT):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            cannot_run(f"{command[0]} ran past {timeout} s, see {log}")
        except FileNotFoundError:
            cannot_run(f"{command[0]} is not installed")
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", type=Path, required=True, help="patch applied to a copy of rtl/")
    parser.add_argument("--run", required=True, help="plusargs of the run, as in designs/mps_top.json")
    parser.add_argument("--bench", choices=sorted(BENCHES), default="top")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        cannot_run("PDK_ROOT is not set")
    sram = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    cells = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    models = [sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              cells / "sg13g2_udp.v"]
    for model in models + [cells / "sg13g2_stdcell.v"]:
        if not model.is_file():
            cannot_run(f"no model at {model}")

    # Patched copy
    out = arguments.out.resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", out / "rtl")
    status = run(["patch", "--batch", "--forward", "-p1", "-d", str(out), "-i", str(arguments.patch.resolve())],
                 out / "patch.log", 60)
    if status != 0:
        cannot_run(f"{arguments.patch} does not apply, see {out / 'patch.log'}")

    # Build, with the flags of tb/run_bench.sh on two threads
    top, bench = BENCHES[arguments.bench]
    rtl = out / "rtl"
    build = ["verilator", "--binary", "--timing", "-j", "2", "--build-jobs", "2", "+define+FUNCTIONAL",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
             "-y", str(rtl), "-y", str(sram), "-v", str(cells / "sg13g2_stdcell.v"), "+libext+.sv+.v",
             "--top-module", top, "-Mdir", str(out / "obj"), str(rtl / "mps_pkg.sv")] + [str(file) for file in bench]
    build += [str(model) for model in models]
    if run(build, out / "build.log", arguments.timeout) != 0:
        cannot_run(f"the bench does not build on the patched copy, see {out / 'build.log'}")

    # Run from the repository root, where the bench finds tests/cases
    log = out / "run.log"
    plusargs = ["+" + word for word in arguments.run.split()] + [f"+period_ns={PERIOD_NS}"]
    run([str(out / "obj" / f"V{top}")] + plusargs, log, arguments.timeout)
    lines = log.read_text(errors="replace").splitlines()
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    passed = any(line == "BENCH PASS" for line in lines)
    label = f"{arguments.run} on {arguments.patch.name}"
    if failures:
        print(f"{label}: {failures[0]}")
        sys.exit(1)
    if passed:
        print(f"{label}: BENCH PASS")
        sys.exit(0)
    cannot_run(f"{label} ended without a verdict, see {log}")


if __name__ == "__main__":
    main()
