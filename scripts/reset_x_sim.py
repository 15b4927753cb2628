#!/usr/bin/env python3
"""Four-state reset simulation: no control output of a level is X or Z after both resets."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "mps_reset_x_tb.sv"
CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v"
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# Icarus 13 reports these and simulates on. The cell models' conditional path delays are
# not used without SDF, and a part-select read in always_comb only widens its sensitivity.
ACCEPTED_SORRY = [
    re.compile(r"sorry: ifnone with an edge-sensitive path is not supported"),
    re.compile(r"sorry: constant selects in always_\* processes are not fully supported"),
]

SIM_LINES = [
    re.compile(r"^RESET X PASS: (\d+) core cycles checked from core cycle (\d+)$"),
    re.compile(r"^RESET X START: (\d+) of (\d+) control outputs unknown before reset, known:(.*)$"),
    re.compile(r"^RESET X FAIL: .*$"),
    re.compile(r"^\S+:\d+: \$finish called at \d+ \(\S+\)$"),
]


def fail(message):
    print(f"RESET X FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s, see {log}")
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    return result.returncode


def rtl_copy(files, out, patch, timeout):
    source = out / "src"
    shutil.rmtree(source, ignore_errors=True)
    for name in files:
        target = source / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, target)

    # Patch against the checked-in text, before the copy is rewritten for Icarus
    if patch:
        log = out / "patch.log"
        status = run(["patch", "--batch", "--forward", "-p1", "-d", str(source), "-i", str(patch.resolve())],
                     log, timeout)
        if status != 0:
            fail(f"{patch} does not apply, see {log}")

    # Icarus 13 rejects an output part-select indexed by an inline genvar once an earlier
    # port of the loop has used the genvar in an expression (mps_corr_array). The copy
    # declares the genvar ahead of its loop, which means the same.
    inline_genvar = re.compile(r"^(\s*)for \(genvar (\w+) =", re.MULTILINE)
    for name in files:
        target = source / name
        text = target.read_text()
        text = inline_genvar.sub(r"\1genvar \2;\n\1for (\2 =", text)
        target.write_text(text)
    return [source / name for name in files]


def cell_models(out):
    # Flip-flop and latch outputs get 0.1 ns in the copy. With zero delay, a register behind
    # a clock buffer or gate clocks a delta later than its driver and takes the new value.
    if not CELLS.is_file():
        fail(f"no cell models at {CELLS}")
    text = CELLS.read_text()
    text, count = re.subn(r"\bbuf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #(0.1) (\1, \2);", text)
    if count == 0:
        fail(f"no register output found in {CELLS}")
    copy = out / "sg13g2_stdcell_q_delay.v"
    copy.write_text(text)
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--netlist", type=Path, help="gate-level netlist of mps_slice instead of its RTL")
    parser.add_argument("--patch", type=Path, help="patch applied to a copy of the RTL")
    parser.add_argument("--design", type=Path, help="design description naming the RTL (default: the level's own)")
    parser.add_argument("--cycles", type=int, default=600, help="core cycles checked after the release")
    parser.add_argument("--kit", type=Path, default=ROOT / "build/kit/sg13g2_sram/verilog")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    design_file = arguments.design or ROOT / f"designs/mps_{arguments.level}.json"
    design = json.loads(design_file.read_text())
    label = f"{arguments.level} {'netlist' if arguments.netlist else 'RTL'}{' patched' if arguments.patch else ''}"
    if arguments.design:
        label += f" {arguments.design.stem}"
    out = arguments.out or ROOT / "build/resetx" / label.replace(" ", "_")
    out.mkdir(parents=True, exist_ok=True)

    # Sources
    if arguments.netlist:
        if arguments.level != "slice" or arguments.patch:
            fail("a netlist is simulated at the slice level and without a patch")
        if not arguments.netlist.is_file():
            fail(f"no netlist at {arguments.netlist}")
        sources = [arguments.netlist.resolve()]
        cells = cell_models(out)
    else:
        sources = rtl_copy(design["files"], out, arguments.patch, arguments.timeout)
        cells = CELLS
    memories = [arguments.kit / f"{macro}.v" for macro in design["macros"] if macro.startswith("RM_")]
    memories += [arguments.kit / name for name in SRAM_CORES]
    for model in memories + [cells]:
        if not model.is_file():
            fail(f"no model at {model} (make tech builds the kit)")

    # Build
    image = out / "reset_x.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "mps_reset_x_tb",
               f"-Pmps_reset_x_tb.SLICE={int(arguments.level == 'slice')}",
               f"-Pmps_reset_x_tb.RUN_CYCLES={arguments.cycles}", "-o", str(image),
               str(BENCH)] + [str(path) for path in sources + memories + [cells]]
    compile_log = out / "compile.log"
    status = run(command, compile_log, arguments.timeout)
    lines = compile_log.read_text().splitlines()
    refused = [line for line in lines if "sorry:" in line and not any(p.search(line) for p in ACCEPTED_SORRY)]
    if status != 0 or not image.is_file():
        errors = [line for line in lines if "error" in line.lower()][:5]
        fail(f"Icarus build of {label} failed, see {compile_log}\n" + "\n".join(errors))
    if refused:
        fail(f"Icarus does not support a construct of {label}: {refused[0]}")

    # Simulate
    sim_log = out / "sim.log"
    status = run(["vvp", "-n", str(image)], sim_log, arguments.timeout)
    lines = [line for line in sim_log.read_text().splitlines() if line.strip()]
    unparsed = [line for line in lines if not any(p.match(line) for p in SIM_LINES)]
    failures = [line for line in lines if line.startswith("RESET X FAIL")]
    passes = [SIM_LINES[0].match(line) for line in lines if SIM_LINES[0].match(line)]
    starts = [SIM_LINES[1].match(line) for line in lines if SIM_LINES[1].match(line)]
    if failures:
        print(f"{label}:")
        print("\n".join(failures))
        sys.exit(1)
    if status != 0:
        fail(f"vvp ended with status {status} on {label}, see {sim_log}")
    if unparsed:
        fail(f"unexpected line in {sim_log}: {unparsed[0]}")
    # An output known before the reset comes from an if or case on X, which Icarus resolves to
    # one branch. With none unknown, the run would show nothing about the reset.
    if len(starts) != 1 or starts[0].group(1) == "0":
        fail(f"the run of {label} did not start from unknown outputs, see {sim_log}")
    if len(passes) != 1 or int(passes[0].group(1)) != arguments.cycles:
        fail(f"the bench did not check {arguments.cycles} cycles of {label}, see {sim_log}")
    known = starts[0].group(3).strip() or "none"
    print(f"{label}: RESET X PASS, {passes[0].group(1)} core cycles from core cycle {passes[0].group(2)}, "
          f"{starts[0].group(1)} of {starts[0].group(2)} outputs unknown before reset (known: {known})")


if __name__ == "__main__":
    main()
