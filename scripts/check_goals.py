#!/usr/bin/env python3
# ============================================================================
# check_goals.py
# Release goals against the figures of the project's checks
# ============================================================================

import argparse
import re
import sys


def read_figures(paths):
    figures = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            print(f"FAIL  figures: {path} cannot be read ({error.strerror})")
            return None
        for number, line in enumerate(lines, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r"(\S+)\s+(-?[0-9.]+)", line.strip())
            if not match:
                print(f"FAIL  figures: {path}:{number} not understood: {line}")
                return None
            figures[match.group(1)] = float(match.group(2))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--goals", required=True, help="file of lines 'figure max|min value reason'")
    parser.add_argument("figures", nargs="+", help="figure files of the checks")
    arguments = parser.parse_args()

    figures = read_figures(arguments.figures)
    if figures is None:
        print("check_goals: 1 FAILED")
        return 1

    failed = 0
    judged = 0
    for number, line in enumerate(open(arguments.goals).read().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"(\S+)\s+(max|min)\s+(-?[0-9.]+)\s+(.+)", line.strip())
        if not match:
            print(f"FAIL  goals: {arguments.goals}:{number} not understood: {line}")
            failed += 1
            continue
        name, bound, value, reason = match.group(1), match.group(2), float(match.group(3)), match.group(4)
        judged += 1
        if name not in figures:
            print(f"FAIL  {name}: no such figure in {' '.join(arguments.figures)}")
            failed += 1
            continue
        figure = figures[name]
        met = figure <= value if bound == "max" else figure >= value
        word = "at most" if bound == "max" else "at least"
        print(f"{'PASS' if met else 'FAIL'}  {name} {figure:g}, {word} {value:g} ({reason})")
        failed += 0 if met else 1

    if judged == 0:
        print(f"FAIL  goals: {arguments.goals} names no goal")
        failed += 1
    print("check_goals: all passed" if failed == 0 else f"check_goals: {failed} FAILED")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
