#!/usr/bin/env python3
"""Checksums of the locked bench: the testbench, its run script, its cases and the bench entry of each design file."""
import argparse
import hashlib
import json
import pathlib
import sys

LOCK = pathlib.Path("tb/bench.sha256")
DESIGNS = ["design.json", "design8.json", "design8_150.json"]


def digest(data):
    return hashlib.sha256(data).hexdigest()


def current(root):
    sums = {}
    for name in ["tb/demod_tb.sv", "tb/run.sh"]:
        sums[name] = digest((root / name).read_bytes())
    # the bench's expected data, except the hand-off checks' own small case
    for path in sorted((root / "tests/cases").rglob("*")):
        relative = path.relative_to(root).as_posix()
        if path.is_file() and not relative.startswith("tests/cases/handoff/"):
            sums[relative] = digest(path.read_bytes())
    for name in DESIGNS:
        bench = json.loads((root / name).read_text())["bench"]
        sums[f"{name}#bench"] = digest(json.dumps(bench, sort_keys=True).encode())
    return sums


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write", action="store_true", help="record the current bench as the locked one")
    parser.add_argument("--root", default=".", help="tree to check (default: this checkout)")
    arguments = parser.parse_args()
    root = pathlib.Path(arguments.root)
    sums = current(root)
    if arguments.write:
        LOCK.write_text("".join(f"{value}  {name}\n" for name, value in sums.items()))
        print(f"BENCH LOCK written: {len(sums)} entries in {LOCK}")
        return 0
    if not LOCK.is_file():
        print(f"BENCH LOCK FAIL: no {LOCK}")
        return 1
    locked = {}
    for number, line in enumerate(LOCK.read_text().splitlines(), 1):
        value, separator, name = line.partition("  ")
        if not separator or len(value) != 64:
            print(f"BENCH LOCK FAIL: {LOCK}:{number} unreadable")
            return 1
        locked[name] = value
    faults = [f"{name} changed" for name in locked if name in sums and sums[name] != locked[name]]
    faults += [f"{name} missing" for name in locked if name not in sums]
    faults += [f"{name} not in the lock" for name in sums if name not in locked]
    for fault in faults:
        print(f"BENCH LOCK FAIL: {fault}")
    if faults:
        return 1
    print(f"BENCH LOCK PASS: {len(locked)} entries as locked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
