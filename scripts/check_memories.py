#!/usr/bin/env python3
"""Memory check: every macro in a netlist or DEF of either level is the one that the architecture places there."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

WITHDRAWN = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# Wrapper instance and macro, by level. An SRAM sits in its wrapper as u_mem.
TABLE = {
    "mps_slice": {
        "u_bank0": "RM_IHPSG13_2P_512x32_c2_bm_bist",
        "u_bank1": "RM_IHPSG13_2P_512x32_c2_bm_bist",
        "u_profile": "RM_IHPSG13_1P_512x32_c2_bm_bist",
    },
    "mps_top": {
        "u_cprofile": "RM_IHPSG13_1P_512x32_c2_bm_bist",
        "u_context": "RM_IHPSG13_1P_64x64_c2_bm_bist",
        "u_fingers": "RM_IHPSG13_1P_256x48_c2_bm_bist",
        "u_slice0": "mps_slice",
        "u_slice1": "mps_slice",
        "u_slice2": "mps_slice",
        "u_slice3": "mps_slice",
    },
}
HARDENED = {"mps_slice"}
LEVELS = {"slice": "mps_slice", "top": "mps_top"}

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "assign", "parameter", "localparam",
            "supply0", "supply1", "tri", "genvar", "defparam", "specify", "endspecify"}


def is_cell(master):
    """Standard cells of the kit; everything else is a macro."""
    return master.startswith("sg13g2_") and master not in HARDENED


def unescape(name):
    name = name[1:] if name.startswith("\\") else name
    return name.replace("\\", "")


def path_of(name):
    return [part for part in re.split(r"[./]", unescape(name)) if part]


def read_verilog(path):
    """{module: [(master, instance)]} of a structural netlist."""
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", text, re.S):
        name, body = unescape(match[1]), match[2]
        instances = []
        for statement in body.split(";"):
            found = re.match(rf"\s*({IDENTIFIER})\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?({IDENTIFIER})\s*\(", statement, re.S)
            if found and found[1] not in KEYWORDS:
                instances.append((unescape(found[1]), found[2]))
        modules[name] = instances
    return modules


def verilog_macros(path, level):
    """[(level, path of the level's instance, instance path, master)] of every macro."""
    modules = read_verilog(path)
    used = {master for instances in modules.values() for master, _ in instances}
    tops = [name for name in modules if name not in used]
    if level:
        tops = [level]
    if len(tops) != 1 or tops[0] not in modules:
        sys.exit(f"check_memories: {path}: no single top module ({', '.join(tops) or 'none'})")

    found = []

    def walk(module, prefix, owner, owner_path):
        for master, instance in modules[module]:
            here = prefix + path_of(instance)
            if master in modules and master not in HARDENED:
                walk(master, here, owner, owner_path)
            elif is_cell(master):
                continue
            else:
                found.append((owner, owner_path, here, master))
                if master in modules:
                    walk(master, [], master, "/".join(here))

    walk(tops[0], [], tops[0], "")
    return tops[0], found


def def_macros(path, level):
    text = Path(path).read_text(errors="replace")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    top = level or (design[1] if design else None)
    components = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not top or not components:
        sys.exit(f"check_memories: {path}: no DESIGN or COMPONENTS")
    found = []
    for instance, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components[1], re.M):
        if not is_cell(master):
            found.append((top, "", path_of(instance), master))
    return top, found


def judge(top, found):
    """Faults of one file's macros against the table."""
    faults = []
    seen = Counter()
    levels = Counter()
    for owner, owner_path, here, master in found:
        where = "/".join(here) + (f" in {owner_path}" if owner_path else "")
        if master == WITHDRAWN:
            faults.append(f"{where}: {WITHDRAWN} is withdrawn")
            continue
        table = TABLE.get(owner)
        if table is None:
            faults.append(f"{where}: {master} in {owner}, a level with no macros")
            continue
        wrapper = here[-2] if master not in HARDENED and len(here) >= 2 and here[-1] == "u_mem" else here[-1]
        if wrapper not in table:
            faults.append(f"{where}: {master} is not in the table of {owner}")
        elif table[wrapper] != master:
            faults.append(f"{where}: {master}, but {wrapper} holds {table[wrapper]}")
        seen[owner, owner_path, wrapper] += 1
        levels[owner, owner_path] += 0
    if top in TABLE:
        levels[top, ""] += 0
    for owner, owner_path in levels:
        for wrapper, master in TABLE.get(owner, {}).items():
            count = seen[owner, owner_path, wrapper]
            if count != 1:
                inside = f" in {owner_path}" if owner_path else ""
                faults.append(f"{owner}{inside}: {count} instances of {master} as {wrapper}, not 1")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="Verilog netlists (.v) and DEF files (.def)")
    parser.add_argument("--level", choices=sorted(LEVELS), help="the level of every file, if not its top module")
    args = parser.parse_args()
    level = LEVELS.get(args.level)

    failed = False
    for path in args.files:
        reader = def_macros if path.endswith(".def") else verilog_macros
        top, found = reader(path, level)
        if top not in TABLE:
            print(f"FAIL {path}: top {top} is neither level")
            failed = True
            continue
        faults = judge(top, found)
        for fault in faults:
            print(f"FAIL {path}: {fault}")
        if not faults:
            names = ", ".join(sorted(f"{'/'.join(here)} {master}" for _, _, here, master in found))
            print(f"PASS {path}: {top} holds {len(found)} macros ({names})")
        failed |= bool(faults)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
