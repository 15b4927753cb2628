#!/usr/bin/env python3
"""Run-time SRAM views from the installed IHP SG13G2 kit, less the withdrawn two-port 1024x32 shape."""

import argparse
import hashlib
import os
import shutil
import sys
from pathlib import Path

WITHDRAWN = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
VIEWS = ("lef", "lib", "gds", "verilog")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m55C")


def digest(path):
    hash = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hash.update(block)
    return hash.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2"))
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()

    source = Path(args.kit) / "libs.ref" / "sg13g2_sram"
    target = Path(args.out) / "sg13g2_sram"
    if not source.is_dir():
        sys.exit(f"tech_setup: no SRAM library at {source}")

    # The files are copied byte for byte. Nothing in them is edited: the withdrawn
    # shape is left out by file name, and every other view stays as the kit ships it.
    copied = []
    for view in VIEWS:
        (target / view).mkdir(parents=True, exist_ok=True)
        for path in sorted((source / view).iterdir()):
            if not path.is_file() or path.name.startswith(WITHDRAWN):
                continue
            destination = target / view / path.name
            if not destination.exists() or digest(destination) != digest(path):
                shutil.copyfile(path, destination)
            copied.append((path, destination))

    # stale copies, the withdrawn shape among them
    wanted = {destination for _, destination in copied}
    for view in VIEWS:
        for path in (target / view).iterdir():
            if path not in wanted:
                path.unlink()

    # checks
    faults = []
    for path, destination in copied:
        if digest(path) != digest(destination):
            faults.append(f"{destination} differs from {path}")
    if any(WITHDRAWN in path.name for path in target.rglob("*")):
        faults.append(f"{WITHDRAWN} is still in {target}")
    macros = sorted(path.stem for path in (target / "lef").glob("*.lef"))
    for macro in macros:
        for view in (f"gds/{macro}.gds", f"verilog/{macro}.v"):
            if not (target / view).is_file():
                faults.append(f"{macro} has no {view}")
        for corner in CORNERS:
            if not (target / "lib" / f"{macro}_{corner}.lib").is_file():
                faults.append(f"{macro} has no Liberty at {corner}")
    if faults:
        sys.exit("tech_setup: " + "\n  ".join(faults))

    with open(Path(args.out) / "sg13g2_sram.sha256", "w") as manifest:
        for path, destination in copied:
            manifest.write(f"{digest(destination)}  {destination.relative_to(args.out)}\n")
    print(f"tech_setup: {len(copied)} files of {len(macros)} macros in {target}, each equal to the kit's, {WITHDRAWN} left out")


if __name__ == "__main__":
    main()
