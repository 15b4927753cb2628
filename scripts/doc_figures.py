#!/usr/bin/env python3
"""Figures that doc/integration.rst and doc/rebank.rst quote from a run, read from a finished build."""

import argparse
import json
import re
import subprocess
import sys
from decimal import ROUND_HALF_UP, Decimal
from pathlib import Path

INTEGRATION = "doc/integration.rst"
REBANK = "doc/rebank.rst"
SECTIONS = {
    INTEGRATION: ["Opening", "Pins", "Clocks and port budgets", "Resets", "Power", "Keep-outs", "Antennas", "Scan",
                  "Views"],
    REBANK: ["Opening", "Placement", "Read pipeline", "Measured latencies"],
}
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
LEVELS = {"mps_slice": "slice", "mps_top": "top"}
RULE = 200.0
SUPPLY_MV = 1200.0

# Port groups of the budget table, each in the mode that signs it off
PORT_GROUPS = [
    ("smp_*", "func", r"smp_(i|q|valid)\[\d+\]"),
    ("cmd_valid, cmd_data", "func", r"cmd_valid|cmd_data\[\d+\]"),
    ("cmd_ready", "func", r"cmd_ready"),
    ("rpt_ready", "func", r"rpt_ready"),
    ("rpt_valid, rpt_data", "func", r"rpt_valid|rpt_data\[\d+\]"),
    ("scan_in", "shift", r"scan_in\[\d+\]"),
    ("scan_out", "shift", r"scan_out\[\d+\]"),
]
RESETS = ["rst_core_n", "rst_sample_n"]

rows = []
failures = []
left_out = []


# Output rows

def put(document, section, what, value, source):
    rows.append((document, section, what, value, str(source)))


def miss(document, section, what, source, reason):
    put(document, section, what, f"MISSING: {reason}", source)
    failures.append(what)


def absent(document, section, what, reason):
    put(document, section, what, f"not in this build: {reason}", "-")
    left_out.append(what)


def fixed(value, places=2, sign=False):
    number = Decimal(str(value)).quantize(Decimal(1).scaleb(-places), rounding=ROUND_HALF_UP)
    return f"{number:+,}" if sign else f"{number:,}"


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def results(build, level):
    return build / "flow" / "results" / "ihp-sg13g2" / level / "base"


# LEF and DEF

def read_lef(path):
    """Size, pins and obstructions of the one macro in a LEF file."""
    size = None
    pins = {}
    obstructions = []
    pin = None
    in_obstructions = False
    layer = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            pins[pin] = {"direction": "", "use": "", "gate": None, "diffusion": None, "shapes": []}
        elif key == "OBS":
            in_obstructions = True
        elif key == "END" and len(words) == 1:
            if pin is None:
                in_obstructions = False
        elif key == "END" and pin is not None and words[1] == pin:
            pin = None
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            rect = (layer, *map(float, words[1:5]))
            if in_obstructions:
                obstructions.append(rect)
            elif pin is not None:
                pins[pin]["shapes"].append(rect)
        elif pin is not None and key in ("DIRECTION", "USE"):
            pins[pin][key.lower()] = words[1]
        elif pin is not None and key == "ANTENNAGATEAREA":
            pins[pin]["gate"] = float(words[1])
        elif pin is not None and key == "ANTENNADIFFAREA":
            pins[pin]["diffusion"] = float(words[1])
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, pins, obstructions


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    if x0 <= 0:
        return "west"
    if x1 >= width:
        return "east"
    if y0 <= 0:
        return "south"
    if y1 >= height:
        return "north"
    return "inside"


def read_def(path):
    """Fixed components, placement blockages and units of a DEF file."""
    units = None
    components = {}
    blockages = []
    section = None
    placed = re.compile(r"\s*- (\S+) (\S+) .*\+ FIXED \( (-?\d+) (-?\d+) \) (\w+)")
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and "FIXED" in line:
                match = placed.match(line)
                if match:
                    components[match[1]] = (match[2], int(match[3]), int(match[4]), match[5])
            elif section == "BLOCKAGES" and words[:3] == ["-", "PLACEMENT", "RECT"]:
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                blockages.append(tuple(numbers[:4]))
    if units is None:
        raise ValueError(f"{path}: no UNITS")
    return units, components, blockages


def core_box(build, level):
    """Die and core boxes from the floorplan log."""
    path = build / "flow" / "logs" / "ihp-sg13g2" / level / "base" / "2_1_floorplan.log"
    text = path.read_text()
    boxes = {}
    for name in ("Die", "Core"):
        match = re.search(name + r" BBox:\s*\(\s*([\d.]+)\s+([\d.]+)\s*\) \(\s*([\d.]+)\s+([\d.]+)\s*\)", text)
        if not match:
            raise ValueError(f"{path}: no {name} BBox line")
        boxes[name] = tuple(float(value) for value in match.groups())
    return boxes["Die"], boxes["Core"], path


# Sign-off reports

def report(build, level, folder="signoff"):
    path = build / folder / level / "report.json"
    return json.loads(path.read_text()), path


def slack_rows(path):
    """Sign-off's slack rows: side, check, slack, endpoint, startpoint."""
    found = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) < 7:
                raise ValueError(f"{path}: short slack row: {line}")
            found.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
    if not found:
        raise ValueError(f"{path}: no slack rows")
    return found


def sta_tsv(build, level, mode, corner):
    return build / "signoff" / level / "timing" / mode / CORNERS[corner] / "sta.tsv"


# Opening

def checkout(args):
    command = ["git", "-C", str(args.repo)]
    commit = subprocess.run(command + ["rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
    changes = subprocess.run(command + ["status", "--porcelain", "--untracked-files=no"], capture_output=True,
                             text=True, check=True)
    changed = changes.stdout.splitlines()
    value = commit.stdout.strip() + (f", tracked files changed: {len(changed)}" if changed else "")
    for document in (INTEGRATION, REBANK):
        put(document, "Opening", "commit of the checkout", value, args.repo)


def verdicts(args):
    for level, name in LEVELS.items():
        data, path = report(args.build, level)
        value = f"{data['verdict']}" + (", a release run" if data.get("release") else "")
        for document in (INTEGRATION, REBANK):
            put(document, "Opening", f"sign-off verdict, {name}", value, path)

    # The release runs are started by hand with their own --out
    for level, name in LEVELS.items():
        path = args.release / level / "report.json"
        if not path.is_file():
            for document in (INTEGRATION, REBANK):
                absent(document, "Opening", f"release run verdict, {name}",
                       f"no {path}; make signoff runs no release run, give its --out folder with --release")
            continue
        data = json.loads(path.read_text())
        checks = data["checks"]
        passed = sum(1 for check in checks.values() if check["status"] == "pass")
        record = checks.get("record", {}).get("items", [])
        value = f"{data['verdict']}, {passed} passed, record {sum(item['status'] == 'pass' for item in record)} " \
                f"of {len(record)}" + ("" if data.get("release") else ", but not marked as a release run")
        for document in (INTEGRATION, REBANK):
            put(document, "Opening", f"release run verdict, {name}", value, path)


# Abstract of the top

def abstract(args):
    path = args.build / "handoff" / "mps_top" / "mps_top.lef"
    (width, height), pins, obstructions = read_lef(path)
    put(INTEGRATION, "Opening", "outline", f"{fixed(width)} x {fixed(height)} um", path)

    # Signal pins by group
    groups = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        groups.setdefault(group_of(name), []).append(pin)
    order = {"west": 0, "east": 1, "south": 2, "north": 3, "inside": 4}
    table = []
    shapes = {}
    on_edge = 0
    for group, members in groups.items():
        places = []
        for pin in members:
            if len(pin["shapes"]) != 1:
                miss(INTEGRATION, "Pins", f"{group} shape", path, f"{len(pin['shapes'])} shapes on one bit")
                continue
            shape = pin["shapes"][0]
            layer, x0, y0, x1, y1 = shape
            edge = edge_of(shape, width, height)
            on_edge += edge != "inside"
            middle = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
            places.append((edge, layer, middle))
            shapes.setdefault((edge, layer, round(x1 - x0, 3), round(y1 - y0, 3)), []).append(group)
        if not places:
            continue
        edges = sorted({place[0] for place in places})
        layers = sorted({place[1] for place in places})
        low = min(place[2] for place in places)
        high = max(place[2] for place in places)
        axis = "y" if edges[0] in ("west", "east") else "x"
        span = f"{axis} {fixed(low, 1)}" + ("" if len(places) == 1 else f" to {fixed(high, 1)}")
        direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(members[0]["direction"], "?")
        value = f"{direction} {len(members)} {'/'.join(edges)} {'/'.join(layers)} {span}"
        table.append(((order[edges[0]], low), group, value))
    for _, group, value in sorted(table):
        put(INTEGRATION, "Pins", group, value, path)
    total = sum(len(members) for members in groups.values())
    put(INTEGRATION, "Pins", "signal pins on the outline edge", f"{on_edge} of {total}", path)
    for (edge, layer, shape_width, shape_height), members in sorted(shapes.items()):
        put(INTEGRATION, "Pins", f"pin shape, {edge} edge",
            f"{shape_width:.2f} x {shape_height:.2f} um on {layer}, {len(members)} pins", path)

    # Supply straps
    for rail in ("VDD", "VSS"):
        if rail not in pins:
            miss(INTEGRATION, "Power", f"{rail} straps", path, f"no pin {rail}")
            continue
        full = sorted(shape for shape in pins[rail]["shapes"] if shape[1] <= 0 and shape[3] >= width)
        ends = [shape for shape in pins[rail]["shapes"] if shape[3] - shape[1] < width]
        if not full:
            miss(INTEGRATION, "Power", f"{rail} straps", path, "no shape over the full width")
            continue
        layers = sorted({shape[0] for shape in full})
        middles = [(shape[2] + shape[4]) / 2 for shape in full]
        pitches = sorted({round(b - a, 3) for a, b in zip(middles, middles[1:])})
        strap_widths = sorted({round(shape[4] - shape[2], 3) for shape in full})
        end_widths = sorted({round(shape[3] - shape[1], 3) for shape in ends})
        if len(pitches) == 1:
            placing = f"y {fixed(middles[0], 1)} + {pitches[0]:g}k"
        else:
            placing = "y " + ", ".join(fixed(middle, 1) for middle in middles)
        put(INTEGRATION, "Pins", rail,
            f"{pins[rail]['direction'].lower()} over {'/'.join(layers)} {len(full)} straps, {placing}", path)
        put(INTEGRATION, "Power", f"{rail} strap width", " or ".join(f"{value:g}" for value in strap_widths) + " um",
            path)
        put(INTEGRATION, "Power", f"{rail} strap span",
            f"x {fixed(min(shape[1] for shape in full))} to {fixed(max(shape[3] for shape in full))}", path)
        put(INTEGRATION, "Power", f"{rail} edge shapes",
            f"{len(ends)} for {len(full)} straps, " + " or ".join(f"{value:g}" for value in end_widths) + " um wide",
            path)

    # Obstructions
    layers = []
    for layer, *rect in obstructions:
        if layer not in layers:
            layers.append(layer)
    if not obstructions:
        miss(INTEGRATION, "Keep-outs", "obstructions", path, "no OBS section")
    else:
        rects = sorted({tuple(rect) for _, *rect in obstructions})
        described = "; ".join(f"x {fixed(x0)} to {fixed(x1)}, y {fixed(y0)} to {fixed(y1)}" for x0, y0, x1, y1 in rects)
        put(INTEGRATION, "Keep-outs", "obstruction", f"{layers[0]} to {layers[-1]}, {described}", path)
        put(INTEGRATION, "Keep-outs", "unobstructed north strip",
            f"{fixed(height - max(rect[4] for rect in obstructions))} um", path)
        counts = {layer: sum(1 for shape in obstructions if shape[0] == layer) for layer in layers}
        put(INTEGRATION, "Views", "obstructions per layer in the LEF",
            ", ".join(f"{layer} {count}" for layer, count in counts.items()), path)

    # Antenna areas
    inputs = [name for name, pin in pins.items()
              if pin["direction"] == "INPUT" and pin["use"] not in ("POWER", "GROUND")]
    with_gate = [name for name in inputs if pins[name]["gate"]]
    with_diffusion = [name for name, pin in pins.items() if pin["diffusion"]]
    put(INTEGRATION, "Antennas", "inputs with ANTENNAGATEAREA", f"{len(with_gate)} of {len(inputs)}", path)
    put(INTEGRATION, "Antennas", "pins with ANTENNADIFFAREA", str(len(with_diffusion)), path)


def floorplan(args):
    (_, _, die_x1, die_y1), (x0, y0, x1, y1), path = core_box(args.build, "mps_top")
    put(INTEGRATION, "Keep-outs", "core inset west, east, south, north",
        f"{fixed(x0)}, {fixed(die_x1 - x1)}, {fixed(y0)}, {fixed(die_y1 - y1)} um", path)
    put(INTEGRATION, "Power", "core in x", f"{fixed(x0)} to {fixed(x1)} um", path)


# Timing views

def liberty(args):
    folder = args.build / "handoff" / "mps_top"
    arc = re.compile(r"timing_type : (max|min)_clock_tree_path;\s*cell_rise\(scalar\) \{ values\(\"([\d.]+)\"\)")
    latency = {}
    pairs = {}
    for mode in ("func", "shift"):
        for corner in CORNERS:
            for side in ("max", "min"):
                path = folder / f"mps_top_{mode}_{corner}_{side}.lib"
                text = path.read_text()
                for clock in ("clk_core", "clk_sample"):
                    start = text.find(f'pin("{clock}")')
                    end = text.find("pin(", start + 1)
                    found = arc.findall(text[start:end]) if start >= 0 else []
                    if not found:
                        miss(INTEGRATION, "Clocks and port budgets", f"{clock} latency, {mode} {corner} {side}", path,
                             "no clock-tree-path arc on the pin")
                        continue
                    pairs.setdefault(clock, set()).add(sum(1 for kind, _ in found if kind == "max"))
                    latency.setdefault((clock, corner), set()).update(value for _, value in found)
    source = folder / "mps_top_MODE_CORNER_SIDE.lib"
    for clock in ("clk_core", "clk_sample"):
        values = [latency.get((clock, corner), set()) for corner in CORNERS]
        if not all(values):
            continue
        if any(len(value) > 1 for value in values):
            detail = "; ".join(f"{corner} " + ", ".join(sorted(value)) for corner, value in zip(CORNERS, values))
            put(INTEGRATION, "Clocks and port budgets", f"{clock} latency (slow, typical, fast)",
                f"views disagree: {detail}", source)
            continue
        put(INTEGRATION, "Clocks and port budgets", f"{clock} latency (slow, typical, fast)",
            ", ".join(fixed(next(iter(value))) for value in values) + " ns, the same in all 12 views", source)
        put(INTEGRATION, "Clocks and port budgets", f"{clock} clock-tree-path arc pairs",
            " or ".join(str(count) for count in sorted(pairs[clock])) + " in each view", source)
    absent(INTEGRATION, "Clocks and port budgets", "timer's own arc, slice clk_core slow",
           "2.213 against a mean of 2.025 ns, from run b1's views, written before commit dd3d33b")


def handoff_sdc(args):
    for mode in ("func", "shift"):
        path = args.build / "handoff" / "mps_top" / f"mps_top_{mode}.sdc"
        text = path.read_text().replace("\\\n", " ")
        periods = dict(re.findall(r"create_clock -name (\S+) -period ([\d.]+)", text))
        if not periods:
            miss(INTEGRATION, "Clocks and port budgets", f"clock periods, {mode}", path, "no create_clock")
            continue
        put(INTEGRATION, "Clocks and port budgets", f"clock periods, {mode}",
            ", ".join(f"{clock} {float(period):g} ns" for clock, period in periods.items()), path)
        uncertainty = sorted(set(re.findall(r"set_clock_uncertainty -(setup|hold) ([\d.]+)", text)))
        put(INTEGRATION, "Clocks and port budgets", f"clock uncertainty, {mode}",
            ", ".join(f"{kind} {float(value) * 1000:g} ps" for kind, value in uncertainty), path)

        # Port budgets against their reference registers
        delay = re.compile(r"set_(input|output)_delay ([\d.]+) -clock \[get_clocks \{(\S+)\}\] -(max|min) .*?"
                           r"-reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]")
        budgets = [match.groups() for match in delay.finditer(text)]
        for label, group_mode, pattern in PORT_GROUPS:
            if group_mode != mode:
                continue
            found = {}
            for kind, value, clock, side, _, port in budgets:
                if side == "max" and re.fullmatch(pattern, port):
                    found.setdefault((kind, float(value), float(periods[clock])), set()).add(clock)
            if not found:
                miss(INTEGRATION, "Clocks and port budgets", f"{label} budget, {mode}", path, "no port delay")
                continue
            put(INTEGRATION, "Clocks and port budgets", f"{label} budget, {mode}",
                "; ".join(f"{kind} delay {value:g} ns on {' and '.join(sorted(clocks))}, "
                          f"{100 * value / period:.0f}% of {period:g} ns"
                          for (kind, value, period), clocks in sorted(found.items())), path)
        early = [float(value) for _, value, _, side, _, _ in budgets if side == "min"]
        if early:
            put(INTEGRATION, "Clocks and port budgets", f"minimum port delay, {mode}",
                f"{max(early):g} ns at most, on {len(early)} port delays", path)
        else:
            miss(INTEGRATION, "Clocks and port budgets", f"minimum port delay, {mode}", path, "no -min delay")
        drivers = sorted(set(re.findall(r"set_driving_cell -lib_cell (\S+)", text)))
        loads = sorted({float(value) * 1000 for value in re.findall(r"set_load -pin_load ([\d.]+)", text)})
        put(INTEGRATION, "Clocks and port budgets", f"input driver and output load, {mode}",
            f"{', '.join(drivers)}; " + ", ".join(f"{load:g}" for load in loads) + " fF", path)

        # Reset bound
        bounds = re.findall(r"set_max_delay [^\n]*?-from .*?\}\]\]\s+([\d.]+)", text)
        if bounds:
            put(INTEGRATION, "Resets", f"reset pin bound, {mode}",
                ", ".join(f"{float(bound):g} ns" for bound in bounds), path)
        else:
            miss(INTEGRATION, "Resets", f"reset pin bound, {mode}", path, "no set_max_delay from the reset pins")

        # What the SDC files hold
        references = {}
        for _, _, clock, _, pin, _ in budgets:
            references.setdefault(clock, set()).add(pin)
        put(INTEGRATION, "Views", f"reference pins, {mode}",
            "; ".join(f"{clock} {', '.join(sorted(pin))}" for clock, pin in sorted(references.items())), path)
        cases = re.findall(r"set_case_analysis (\S+) \[get_ports \{(\S+)\}\]", text)
        put(INTEGRATION, "Views", f"case analysis, {mode}", ", ".join(f"{port} = {value}" for value, port in cases),
            path)
        derates = re.findall(r"set_timing_derate -(early|late) ([\d.]+)", text)
        put(INTEGRATION, "Views", f"derates, {mode}", ", ".join(f"{kind} {float(value):g}" for kind, value in derates),
            path)


# Sign-off timing of the top

def port_slacks(args):
    paths = {mode: sta_tsv(args.build, "mps_top", mode, "slow") for mode in ("func", "shift")}
    timing = {mode: slack_rows(path) for mode, path in paths.items()}

    # Sign-off keeps the worst path of each endpoint only, so an input shows
    # only where it starts that path
    for label, mode, pattern in PORT_GROUPS:
        path = paths[mode]
        worst = None
        for side, check, slack, endpoint, startpoint in timing[mode]:
            if side != "max" or check not in ("setup", "output setup"):
                continue
            for port in (startpoint, endpoint):
                if re.fullmatch(pattern, port) and (worst is None or slack < worst[0]):
                    worst = (slack, port)
        if worst is None:
            miss(INTEGRATION, "Clocks and port budgets", f"{label} setup slack, {mode} slow", path,
                 "no path at the port")
            continue
        put(INTEGRATION, "Clocks and port budgets", f"{label} setup slack, {mode} slow",
            f"{fixed(worst[0], sign=True)} ns at {worst[1]}", path)

    for mode, path in paths.items():
        for reset in RESETS:
            checks = [(slack, check, endpoint) for side, check, slack, endpoint, startpoint in timing[mode]
                      if side == "max" and check in ("setup", "recovery") and startpoint == reset]
            if not checks:
                miss(INTEGRATION, "Resets", f"{reset} slack, {mode} slow", path, "no path from the pin")
                continue
            slack, check, endpoint = min(checks)
            put(INTEGRATION, "Resets", f"{reset} slack, {mode} slow",
                f"{fixed(slack, sign=True)} ns ({check} at {endpoint})", path)


# Power and IR drop

def power(args):
    drops = {}
    for level, name in LEVELS.items():
        data, path = report(args.build, level)
        check = data["checks"]["ir"]
        for item in check["items"]:
            match = re.match(r"drop/(\w+)$", item["name"])
            value = re.search(r"([\d.]+) mV", item["text"])
            if match and value:
                drops[(name, match[1])] = float(value[1])
        for rail in ("VDD", "VSS"):
            if (name, rail) in drops:
                put(INTEGRATION, "Power", f"IR drop {rail}, {name}", f"{fixed(drops[(name, rail)])} mV", path)
            else:
                miss(INTEGRATION, "Power", f"IR drop {rail}, {name}", path, "no drop item for the rail")
        for note in check["notes"]:
            if "ideal supplies" in note:
                put(INTEGRATION, "Power", f"IR supplies, {name}", note.split(": ", 1)[-1], path)

    path = args.build / "flow" / "reports" / "check-ir-sum.log"
    text = path.read_text()
    limit = re.search(r"limit ([\d.]+) mV", text)
    for rail in ("VDD", "VSS"):
        match = re.search(rf"^{rail}\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)%", text, re.M)
        if not match or not limit:
            miss(INTEGRATION, "Power", f"IR sum {rail}", path, "no sum line")
            continue
        total = float(match[3])
        basis = ", a level's worst rail standing in" if f"gives no figure for {rail} alone" in text else ""
        put(INTEGRATION, "Power", f"IR sum {rail}", f"{match[3]} mV ({match[4]}%){basis}", path)
        if rail == "VDD":
            left = float(limit[1]) - total
            put(INTEGRATION, "Power", "left to the chip on VDD",
                f"{fixed(left)} mV ({fixed(100 * left / SUPPLY_MV)}% of {SUPPLY_MV / 1000:g} V)", path)
    verdict = re.search(r"^IR SUM (PASS|FAIL)", text, re.M)
    if verdict:
        put(INTEGRATION, "Power", "IR sum verdict", verdict[1], path)
    else:
        miss(INTEGRATION, "Power", "IR sum verdict", path, "no IR SUM line")

    top, top_path = report(args.build, "mps_top")
    slice_report, slice_path = report(args.build, "mps_slice")
    put(INTEGRATION, "Power", "power of the block", f"{fixed(top['figures']['power_mw'], 1)} mW", top_path)
    put(INTEGRATION, "Power", "power on its macros", f"{fixed(top['figures']['macro_power_mw'], 1)} mW", top_path)
    put(INTEGRATION, "Power", "power of one slice", f"{fixed(slice_report['figures']['power_mw'], 1)} mW", slice_path)


# Antennas behind the top's inputs

def input_antennas(args):
    log = args.antenna_log or args.build / "hier" / "antenna_inner_top.log"
    if not log.is_file():
        if args.antenna_log:
            raise FileNotFoundError(f"no antenna log {log}")
        absent(INTEGRATION, "Antennas", "largest own ratio behind each input",
               "make signoff writes no inner antenna log of the top; run the two commands of Antennas "
               "and give the log with --antenna-log")
        return

    # The reader's own figures first, then each input's layer from the log
    # with the same rule, which the reader does not print
    script = args.repo / "scripts" / "antenna_inner.py"
    result = subprocess.run([sys.executable, str(script), str(log)], capture_output=True, text=True)
    summary = re.search(r"antenna inner: (\d+) input pins, largest unprotected cumulative ratio ([\d.]+) at (\S+)",
                        result.stdout)
    if result.returncode != 0 or not summary:
        said = (result.stderr or result.stdout).strip().splitlines()
        miss(INTEGRATION, "Antennas", "largest own ratio behind each input", log,
             said[-1] if said else "no summary from antenna_inner.py")
        return
    worst = {}
    pin = layer = None
    lines = log.read_text().splitlines()
    for index, line in enumerate(lines):
        if line.startswith("PIN "):
            pin = line[4:]
            worst.setdefault(pin, (0.0, ""))
            continue
        match = re.match(r"\s+Layer: (\S+)", line)
        if match:
            layer = match[1]
            continue
        match = re.match(r"\s+Cumulative area ratio:\s+([\d.]+)$", line)
        if not match or pin is None or index + 1 >= len(lines):
            continue
        required = re.match(r"\s+Required ratio:\s+([\d.]+) \(Cumulative area\)", lines[index + 1])
        if required and 0 < float(required[1]) <= RULE and float(match[1]) > worst[pin][0]:
            worst[pin] = (float(match[1]), layer)

    groups = {}
    for name, (ratio, where) in worst.items():
        group = group_of(name)
        if group not in groups or ratio > groups[group][0]:
            groups[group] = (ratio, where, name)
    for group, (ratio, where, name) in sorted(groups.items(), key=lambda item: -item[1][0]):
        at = name if name != group else ""
        place = ", ".join(part for part in (at, where) if part)
        put(INTEGRATION, "Antennas", f"largest own ratio, {group}", fixed(ratio) + (f" ({place})" if place else ""),
            log)
    largest = max(ratio for ratio, _ in worst.values())
    if f"{largest:.2f}" != summary[2]:
        miss(INTEGRATION, "Antennas", "largest own ratio", log,
             f"read as {largest:.2f} here, {summary[2]} by antenna_inner.py")
    over = sum(1 for ratio, _ in worst.values() if ratio > RULE / 2)
    put(INTEGRATION, "Antennas", "inputs over half the rule", f"{over} of {summary[1]}", log)
    put(INTEGRATION, "Antennas", "ratio left to the chip at every input", fixed(RULE - float(summary[2])), log)


def slice_antennas(args):
    path = args.build / "flow" / "reports" / "check-antenna-inner.log"
    match = re.search(r"largest unprotected cumulative ratio ([\d.]+) at (\S+)", path.read_text())
    if match:
        put(INTEGRATION, "Antennas", "slice inputs, largest own ratio", f"{match[1]} at {match[2]}", path)
    else:
        miss(INTEGRATION, "Antennas", "slice inputs, largest own ratio", path, "no summary line")


def older_runs(args):
    absent(INTEGRATION, "Antennas", "input ratios before the ECO at half the rule",
           "196.19 at smp_q[18] and 39 of 126 inputs over 100, measured in run rel1 only")
    absent(INTEGRATION, "Antennas", "largest input ratio of run rel3", "95.44, measured in run rel3 only")
    absent(INTEGRATION, "Scan", "scan_en settling at the scan flops",
           "about 13 ns at slow, on run pass4-clean's parasitics; make signoff does not measure it")
    absent(INTEGRATION, "Views", "SDC read back in sta",
           "same worst slack per mode on run pass4-clean's views; not part of make signoff")
    absent(INTEGRATION, "Views", "outputs below sign-off on run rel5's views",
           "0.037 ns at slow, 0.074 ns at fast, from the integration trial of run rel5")


# Scan chains

def scan(args):
    path = args.build / "flow" / "reports" / "check-scan-top.log"
    text = path.read_text()
    chains = [(int(number), clock, int(flops), result) for number, clock, flops, _, result in
              re.findall(r"^(\d+)\s+(clk_\w+)\s+(\d+)\s+(\d+)\s+(PASS|FAIL)$", text, re.M)]
    summary = re.search(r"^scan shift: (\d+) passed, (\d+) failed", text, re.M)
    rate = re.search(r"at ([\d.]+) MHz", text)
    if not chains or not summary or not rate:
        miss(INTEGRATION, "Scan", "scan chains", path, "no chain table or summary")
        return
    put(INTEGRATION, "Scan", "chains shifted", f"{summary[1]} passed, {summary[2]} failed", path)
    for first in range(0, len(chains), 4):
        block = chains[first:first + 4]
        by_clock = {}
        for _, clock, flops, _ in block:
            by_clock.setdefault(clock, []).append(f"{flops:,}")
        put(INTEGRATION, "Scan", f"chains {block[0][0]} to {block[-1][0]}",
            "; ".join(f"{clock} {', '.join(lengths)}" for clock, lengths in by_clock.items()), path)
    longest = max(flops for _, _, flops, _ in chains)
    put(INTEGRATION, "Scan", "longest chain and one load",
        f"{longest:,} flops, {fixed(longest / float(rate[1]), 1)} us at {float(rate[1]):g} MHz", path)


# Integration trial

def integration_trial(args):
    folder = args.build / "integration"
    if not folder.is_dir():
        absent(INTEGRATION, "Views", "integration trial",
               f"no {folder}; make signoff does not run make integration-trial")
        return
    outputs = set()
    excess = {}
    uncompared = {}
    for mode in ("func", "shift"):
        for corner in CORNERS:
            ports = folder / f"ports_{mode}_{corner}.tsv"
            for line in ports.read_text().splitlines():
                fields = line.split("\t")
                if len(fields) > 2 and fields[1] == "output":
                    outputs.add(group_of(fields[0]))
            path = folder / f"trial_{mode}_{corner}.log"
            lines = path.read_text().splitlines()
            starts = [index for index, line in enumerate(lines) if line.startswith("group ")]
            if not starts:
                miss(INTEGRATION, "Views", f"trial groups, {mode} {corner}", path, "no group table")
                continue
            for line in lines[starts[0] + 1:]:
                fields = line.split()
                if len(fields) < 8 or line.startswith("per port"):
                    break
                group, check, balanced, signoff = fields[0], fields[1], fields[4], fields[6]
                if group.startswith("rst_") or balanced == "-":
                    continue
                if signoff == "-":
                    uncompared.setdefault((group, check), []).append(f"{mode} {corner}")
                    continue
                spread = re.match(r"([+-][\d.]+)\.\.([+-][\d.]+)", fields[7])
                if not spread:
                    miss(INTEGRATION, "Views", f"trial {group} {check}, {mode} {corner}", path, f"cannot read: {line}")
                    continue
                excess.setdefault(corner, []).append((float(spread[2]), group, check, f"{mode} {corner}"))
    source = folder / "trial_MODE_CORNER.log"
    for corner in CORNERS:
        found = excess.get(corner, [])
        if not found:
            continue
        above = {}
        for value, group, check, _ in found:
            if value > 0.02:
                above[(group, check)] = max(value, above.get((group, check), value))
        if above:
            listed = sorted(above.items(), key=lambda item: -item[1])
            value = ", ".join(f"{group} {check} {excess_value:+.3f}" for (group, check), excess_value in listed)
        else:
            top = max(found, key=lambda entry: entry[0])
            value = f"none; largest {top[0]:+.3f} ({top[1]} {top[2]})"
        put(INTEGRATION, "Views", f"views above sign-off by over 0.02 ns, {corner}", value, source)
    found = [entry for entries in excess.values() for entry in entries if entry[1] in outputs]
    if found:
        low = min(found, key=lambda entry: entry[0])
        high = max(found, key=lambda entry: entry[0])
        put(INTEGRATION, "Views", "outputs, views minus sign-off",
            f"{low[0]:+.3f} ({low[1]} {low[2]}, {low[3]}) to {high[0]:+.3f} ({high[1]} {high[2]}, {high[3]})", source)
    for (group, check), places in sorted(uncompared.items()):
        put(INTEGRATION, "Views", f"not compared: {group} {check}", ", ".join(places), source)


def corner_parasitics(args):
    data, path = report(args.build, "mps_top")
    figures = data["figures"]
    capacitance = {corner: figures[f"wire_capacitance_{name}_pf"] for corner, name in CORNERS.items()}
    put(INTEGRATION, "Views", "wire capacitance slow and fast against typical",
        f"{capacitance['slow'] / capacitance['typ']:.3f}, {capacitance['fast'] / capacitance['typ']:.3f}", path)


# Macro placement

def placement(args):
    kit = args.build / "kit" / "sg13g2_sram" / "lef"
    turned = {"N": ("R0", {}), "FS": ("MX", {"south": "north", "north": "south"}),
              "FN": ("MY", {"east": "west", "west": "east"}),
              "S": ("R180", {"south": "north", "north": "south", "east": "west", "west": "east"})}
    banks = {}
    for level, name in LEVELS.items():
        path = results(args.build, level) / "6_final.def"
        units, components, blockages = read_def(path)
        macros = {instance: entry for instance, entry in components.items() if (kit / f"{entry[0]}.lef").is_file()}
        if not macros:
            miss(REBANK, "Placement", f"macros of the {name}", path, "no fixed macro of the kit")
        for instance, (cell, x, y, orientation) in sorted(macros.items(), key=lambda item: item[1][1:3]):
            (width, height), pins, _ = read_lef(kit / f"{cell}.lef")
            edges = [edge_of(shape, width, height) for pin in pins.values() if pin["use"] == "SIGNAL"
                     for shape in pin["shapes"]]
            facing = max(set(edges), key=edges.count) if edges else "?"
            label, swap = turned.get(orientation, (orientation, None))
            facing = swap.get(facing, facing) if swap is not None else "?"
            x0, y0 = x / units, y / units
            short = instance.removesuffix("/u_mem").split("/")[-1]
            if short.startswith("u_bank"):
                banks[short] = (y0, y0 + height)
            put(REBANK, "Placement", f"{short} ({name})",
                f"({fixed(x0)}, {fixed(y0)}) ({fixed(x0 + width)}, {fixed(y0 + height)}) {label}, pins face {facing}",
                path)
        if level == "mps_slice" and len(banks) == 2:
            lower, upper = sorted(banks.values())
            put(REBANK, "Placement", "read channel between the banks",
                f"{fixed(upper[0] - lower[1])} um high, y {fixed(lower[1])} to {fixed(upper[0])}", path)
        if level == "mps_slice":
            spans_x = sorted({(x0 / units, x1 / units) for x0, _, x1, _ in blockages})
            spans_y = sorted({(y0 / units, y1 / units) for _, y0, _, y1 in blockages})
            put(REBANK, "Placement", "placement blockages", f"{len(blockages)}", path)
            put(REBANK, "Placement", "blockages in x", ", ".join(f"{fixed(a)} to {fixed(b)}" for a, b in spans_x), path)
            put(REBANK, "Placement", "blockages in y", ", ".join(f"{fixed(a)} to {fixed(b)}" for a, b in spans_y), path)
        if level == "mps_top" and macros:
            _, (_, core_y0, _, _), log = core_box(args.build, level)
            bottoms = sorted({y / units for _, _, y, _ in macros.values()})
            put(REBANK, "Placement", "lower edge of the top's macros",
                f"y {', '.join(fixed(bottom) for bottom in bottoms)}, core south edge {fixed(core_y0)}", log)


# Read pipeline

def read_pipeline(args):
    folder = args.build / "signoff" / "mps_slice"
    script = args.repo / "scripts" / "stage_slack.py"
    source = f"{folder}/timing/func/*/sta.tsv by {script}"
    result = subprocess.run([sys.executable, str(script), str(folder), "build"], capture_output=True, text=True)
    if result.returncode != 0:
        miss(REBANK, "Read pipeline", "stage slacks", source, result.stderr.strip() or "stage_slack.py failed")
        return
    cycles = 0
    cycle = None
    for line in result.stdout.splitlines():
        match = re.match(r"(\d)\s.*?\s([+-]\d+\.\d+) ns\s+([+-]\d+\.\d+) ns$", line)
        if match:
            cycle = match[1]
            cycles += 1
            put(REBANK, "Read pipeline", f"cycle {cycle} setup (slow), hold (fast)", f"{match[2]} ns, {match[3]} ns",
                source)
            continue
        match = re.search(r"\(([+-]\d+\.\d+) ns\)\s+\(([+-]\d+\.\d+) ns\)", line)
        if match:
            put(REBANK, "Read pipeline", f"cycle {cycle} prefetch stream (pre_word)", f"{match[1]} ns, {match[2]} ns",
                source)
    if cycles != 5:
        miss(REBANK, "Read pipeline", "stage slacks", source, f"{cycles} of 5 stages read")

    path = sta_tsv(args.build, "mps_slice", "func", "slow")
    setups = [(slack, endpoint) for side, check, slack, endpoint, _ in slack_rows(path) if check == "setup"]
    slack, endpoint = min(setups)
    put(REBANK, "Read pipeline", "slice's worst setup, func slow", f"{fixed(slack, sign=True)} ns at {endpoint}", path)


# Latencies and search cycles

def latencies(args):
    path = args.build / "tb" / "run.test=chipbuf.log"
    found = re.findall(r"^FIGURE read_latency_cycles (\d+)", path.read_text(), re.M)
    if found:
        put(REBANK, "Measured latencies", "unit bench, main stream", f"{', '.join(found)} cycles", path)
    else:
        miss(REBANK, "Measured latencies", "unit bench, main stream", path, "no read_latency figure")

    path = args.build / "tb" / "run.test=workload.log"
    found = re.findall(r"^FIGURE read_latency_(slice\d+)_(main|prefetch) (\d+)", path.read_text(), re.M)
    if found:
        values = sorted({int(cycles) for _, _, cycles in found})
        put(REBANK, "Measured latencies", "top bench with the read probe",
            f"{len(found)} figures ({len({item[0] for item in found})} slices, main and prefetch), "
            f"{' or '.join(map(str, values))} cycles", path)
    else:
        miss(REBANK, "Measured latencies", "top bench with the read probe", path, "no read_latency figures")

    path = args.build / "flow" / "reports" / "check-latency.log"
    lines = path.read_text().strip().splitlines()
    last = lines[-1] if lines else ""
    if last.startswith("read latency:") or last.startswith("LATENCY FAIL"):
        put(REBANK, "Measured latencies", "make check-latency", last, path)
    else:
        miss(REBANK, "Measured latencies", "make check-latency", path, "no closing line")


def search_cycles(args):
    for level, name in LEVELS.items():
        path = args.build / "signoff" / level / "bench" / "run.test=workload.log"
        text = path.read_text()
        cycles = re.findall(r"^FIGURE search_cycles (\S+)", text, re.M)
        passes = re.findall(r"^FIGURE search_passes (\S+)", text, re.M)
        if cycles and passes:
            put(REBANK, "Measured latencies", f"cycles per search, {name} sign-off bench",
                f"{', '.join(cycles)} in {', '.join(passes)} passes", path)
        else:
            miss(REBANK, "Measured latencies", f"cycles per search, {name} sign-off bench", path, "no FIGURE line")

        folder = args.build / "signoff" / level / "gatesim" / "final"
        runs = sorted(folder.glob("run.test=workload.*.log"))
        figures = {}
        for run in runs:
            for value in re.findall(r"^FIGURE search_cycles (\S+)", run.read_text(), re.M):
                figures.setdefault(value, []).append(run.name.split(".")[-2])
        if figures:
            put(REBANK, "Measured latencies", f"cycles per search, {name} final netlist",
                "; ".join(f"{value} from {', '.join(seeds)}" for value, seeds in figures.items()),
                folder / "run.test=workload.*.log")
        else:
            miss(REBANK, "Measured latencies", f"cycles per search, {name} final netlist", folder,
                 "no workload run with a search_cycles figure")


# Printing

def show():
    for document, sections in SECTIONS.items():
        print(f"== {document}")
        chosen = [row for row in rows if row[0] == document]
        what_width = min(max((len(row[2]) for row in chosen), default=0), 52)
        value_width = min(max((len(row[3]) for row in chosen), default=0), 60)
        for section in sections:
            for _, row_section, what, value, source in chosen:
                if row_section == section:
                    print(f"{section:24} {what:{what_width}} {value:{value_width}} {source}")
        print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, required=True, help="build folder of a clone")
    parser.add_argument("--repo", type=Path, required=True, help="that clone's checkout")
    parser.add_argument("--release", type=Path, help="folder of the release runs (default BUILD/signoff-release)")
    parser.add_argument("--antenna-log", type=Path, help="log of scripts/antenna_inner.tcl on the top's final database")
    args = parser.parse_args()
    args.release = args.release or args.build / "signoff-release"

    steps = [
        (checkout, INTEGRATION, "Opening", "the checkout"),
        (verdicts, INTEGRATION, "Opening", "the sign-off reports"),
        (abstract, INTEGRATION, "Pins", "the abstract"),
        (floorplan, INTEGRATION, "Keep-outs", "the floorplan log"),
        (liberty, INTEGRATION, "Clocks and port budgets", "the Liberty views"),
        (handoff_sdc, INTEGRATION, "Clocks and port budgets", "the hand-off SDC"),
        (port_slacks, INTEGRATION, "Clocks and port budgets", "the top's sign-off timing"),
        (power, INTEGRATION, "Power", "power and IR reports"),
        (input_antennas, INTEGRATION, "Antennas", "the top's inner antenna log"),
        (slice_antennas, INTEGRATION, "Antennas", "the slice's inner antenna check"),
        (scan, INTEGRATION, "Scan", "the scan check"),
        (integration_trial, INTEGRATION, "Views", "the integration trial"),
        (corner_parasitics, INTEGRATION, "Views", "the top's sign-off report"),
        (older_runs, INTEGRATION, "Views", "older runs"),
        (placement, REBANK, "Placement", "the final DEF files"),
        (read_pipeline, REBANK, "Read pipeline", "the slice's sign-off timing"),
        (latencies, REBANK, "Measured latencies", "the latency benches"),
        (search_cycles, REBANK, "Measured latencies", "the sign-off benches"),
    ]
    for step, document, section, source in steps:
        try:
            step(args)
        except (OSError, ValueError, KeyError, IndexError, subprocess.CalledProcessError) as error:
            miss(document, section, f"figures of {source}", "-", error)

    show()
    read = len(rows) - len(failures) - len(left_out)
    print(f"doc figures: {read} read, {len(left_out)} not in this build, {len(failures)} could not be read")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
