#!/usr/bin/env python3
"""Write a stage's input hash to STAMP, touching it only when the hash changes.

stamp.py STAMP [FILE | NAME=VALUE | -]...; '-' reads settings text from stdin."""

import hashlib
import sys
from pathlib import Path


def main():
    stamp, inputs = Path(sys.argv[1]), sys.argv[2:]
    hash = hashlib.sha256()
    for name in sorted(set(inputs)):
        path = Path(name)
        hash.update(name.encode() + b"\0")
        if name == "-":
            hash.update(sys.stdin.read().encode())
        elif path.is_file():
            hash.update(hashlib.sha256(path.read_bytes()).digest())
        elif "=" in name:
            continue
        else:
            sys.exit(f"stamp: {name} does not exist")
    line = hash.hexdigest() + "\n"
    if not stamp.is_file() or stamp.read_text() != line:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(line)
        print(f"stamp: {stamp.name} changed")


if __name__ == "__main__":
    main()
