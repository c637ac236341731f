#!/usr/bin/env python3
# ============================================================================
# compare_pins.py
# Partition pins, outline and SRAM place against a release
# ============================================================================

import argparse
import re
import sys


def read(path):
    with open(path) as handle:
        return handle.read()


def def_pins(text, path):
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"check_pins: no PINS section in {path}")
    pins = {}
    for entry in section.group(1).split(";"):
        name = re.match(r"\s*- (\S+) \+ NET", entry)
        if not name or "SPECIAL" in entry:
            if entry.strip() and not name:
                raise SystemExit(f"check_pins: PINS entry not understood in {path}: {entry.strip()[:60]}")
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not shapes or not placed:
            raise SystemExit(f"check_pins: pin {name.group(1)} of {path} has no shape or place")
        pins[name.group(1)] = (tuple(shapes), placed.groups())
    return pins


def def_outline(text, path):
    die = re.search(r"^DIEAREA .*;$", text, re.M)
    if not die:
        raise SystemExit(f"check_pins: no DIEAREA in {path}")
    srams = re.findall(r"^\s*- \S+ fakeram\S+ .*?\+ (?:PLACED|FIXED|FIRM) \( -?\d+ -?\d+ \) \S+", text, re.M | re.S)
    if not srams:
        raise SystemExit(f"check_pins: no SRAM placement in {path}")
    return die.group(0), [re.sub(r"\s+", " ", sram.strip()) for sram in srams]


def lef_pins(text, path):
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1[ \t]*$", text, re.S | re.M):
        rects = re.findall(r"^\s*(LAYER \S+|RECT [-\d.\s]+) ;", match.group(2), re.M)
        pins[match.group(1)] = tuple(" ".join(line.split()) for line in rects)
    if not pins:
        raise SystemExit(f"check_pins: no PIN in {path}")
    return pins


def compare(label, old, new, failures):
    missing = sorted(set(old) - set(new))
    extra = sorted(set(new) - set(old))
    moved = sorted(name for name in set(old) & set(new) if old[name] != new[name])
    for name in missing:
        failures.append(f"FAIL  {label}: {name} missing")
    for name in extra:
        failures.append(f"FAIL  {label}: {name} added")
    for name in moved:
        failures.append(f"FAIL  {label}: {name} differs")
    if not missing and not extra and not moved:
        print(f"PASS  {label}: {len(old)} pins equal")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", nargs=2, required=True, metavar=("RELEASED", "NEW"))
    parser.add_argument("--lef", nargs=2, required=True, metavar=("RELEASED", "NEW"))
    args = parser.parse_args()

    failures = []
    old_def, new_def = read(args.defs[0]), read(args.defs[1])
    compare("floorplan pins", def_pins(old_def, args.defs[0]), def_pins(new_def, args.defs[1]), failures)
    old_outline = def_outline(old_def, args.defs[0])
    new_outline = def_outline(new_def, args.defs[1])
    if old_outline == new_outline:
        print("PASS  floorplan outline and SRAM place equal")
    else:
        failures.append("FAIL  floorplan outline or SRAM place differs")
    compare("LEF pins", lef_pins(read(args.lef[0]), args.lef[0]), lef_pins(read(args.lef[1]), args.lef[1]),
            failures)

    for line in failures:
        print(line)
    if failures:
        print(f"check_pins: {len(failures)} FAILED")
        sys.exit(1)
    print("check_pins: all passed")


if __name__ == "__main__":
    main()
