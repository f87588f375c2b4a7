#!/usr/bin/env python3
"""Compare two build folders stage by stage: each stage's input stamp and the content of what it wrote."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

LEVELS = ("vjet_tile", "vjet_top")
KINDS = (".hash", ".v", ".odb", ".def", ".spef", ".lef", ".lib", ".gds", ".sdc")


# lines that name the time of a run or the checkout's path, and nothing of the design
NOISE = {".spef": re.compile(rb"^\*DATE "), ".v": re.compile(rb"^\s*\(\* src = ")}


def gds_digest(path):
    """The stream's records without the dates of the library and its structures."""
    total = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset + 4 <= len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4:
            break
        kind = data[offset + 2]
        total.update(data[offset:offset + 4] if kind in (0x01, 0x05) else data[offset:offset + length])
        offset += length
    return total.hexdigest()


def digest(path, skip=None):
    total = hashlib.sha256()
    with open(path, "rb") as stream:
        if skip is None:
            for block in iter(lambda: stream.read(1 << 20), b""):
                total.update(block)
        else:
            for line in stream:
                if not skip.match(line):
                    total.update(line)
    return total.hexdigest()


def files(root):
    found = {}
    for level in LEVELS:
        folder = root / level
        if not folder.is_dir():
            continue
        for path in folder.rglob("*"):
            if path.is_file() and path.suffix in KINDS and "orfs" not in path.parts:
                found[str(path.relative_to(root))] = path
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", type=Path)
    parser.add_argument("second", type=Path)
    arguments = parser.parse_args()

    first = files(arguments.first)
    second = files(arguments.second)
    names = sorted(set(first) | set(second))
    if not names:
        sys.exit("no stage outputs in either build folder")
    differ = 0
    for name in names:
        if name not in first or name not in second:
            print(f"{'only in ' + ('second' if name in second else 'first'):14} {name}")
            continue
        if digest(first[name]) == digest(second[name]):
            verdict = "same"
        elif name.endswith(".gds") and gds_digest(first[name]) == gds_digest(second[name]):
            verdict = "same content"
        elif name.endswith(tuple(NOISE)) and digest(first[name], NOISE[Path(name).suffix]) == \
                digest(second[name], NOISE[Path(name).suffix]):
            verdict = "same content"
        else:
            verdict = "DIFFERS"
            differ += not name.endswith(".hash")
        print(f"{verdict:14} {name}")
    print(f"{len(names)} files, {differ} differ; 'same content' differs only in the run's date or the checkout's path, and a stage's stamp\n"
          "(.hash) hashes its command line, which names the checkout's path in synthesis")


if __name__ == "__main__":
    main()
