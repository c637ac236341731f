#!/usr/bin/env python3
# ============================================================================
# own_cell_power.py
# Power of a level's own standard cells from sign-off's table
# ============================================================================

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="sign-off's instance power table (instances.tsv)")
    parser.add_argument("--level", required=True)
    parser.add_argument("--macro", action="append", default=[], help="cell that is not the level's own")
    arguments = parser.parse_args()

    try:
        rows = list(csv.reader(open(arguments.table), delimiter="\t"))
    except OSError as error:
        print(f"FAIL  own cells: {arguments.table} cannot be read ({error.strerror})", file=sys.stderr)
        return 1
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not rows or rows[0] != header:
        print(f"FAIL  own cells: {arguments.table} has no header {' '.join(header)}", file=sys.stderr)
        return 1

    own = 0.0
    macros = 0
    for number, row in enumerate(rows[1:], 2):
        try:
            total = float(row[5])
        except (IndexError, ValueError):
            print(f"FAIL  own cells: {arguments.table}:{number} not understood", file=sys.stderr)
            return 1
        if row[1] in arguments.macro:
            macros += 1
        else:
            own += total
    if len(rows) < 2 or not macros:
        print(f"FAIL  own cells: {arguments.table} lists no instance of {' '.join(arguments.macro)}", file=sys.stderr)
        return 1
    print(f"own_cell_power_mw_{arguments.level} {own * 1000.0:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
