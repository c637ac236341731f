#!/usr/bin/env python3
# ============================================================================
# flatten_sdc.py
# One self-contained SDC from a mode's constraint files
# ============================================================================

import os
import re
import sys

# The sign-off helper belongs to the sign-off command, so its source line
# stays as it is and the file is never inlined.
SIGNOFF_HELPER = "/opt/signoff/sdc.tcl"

PLAIN_SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
ANY_SOURCE = re.compile(r"(^|[;{\[])\s*source\b")


def flatten(path, chain, faults):
    lines = []
    with open(path) as handle:
        text = handle.read().split("\n")
    if text and text[-1] == "":
        text.pop()

    for number, line in enumerate(text, 1):
        where = f"{path}:{number}"
        if line.lstrip().startswith("#"):
            lines.append(line)
            continue

        match = PLAIN_SOURCE.match(line)
        if not match or match[1] == "\\":
            if ANY_SOURCE.search(line):
                faults.append(f"{where}: source line not in the plain form 'source FILE'")
            # Inlined, a file's own return would end the whole flat file.
            elif chain and re.match(r"^return\b", line):
                faults.append(f"{where}: return at the top of a sourced file")
            lines.append(line)
            continue

        inner = match[1]
        if inner == SIGNOFF_HELPER:
            lines.append(line)
            continue

        normal = os.path.normpath(inner)
        if not normal.startswith("constraints/") or normal != inner:
            faults.append(f"{where}: sources {inner}, which is not under constraints/")
        elif not os.path.isfile(inner):
            faults.append(f"{where}: sources {inner}, which does not exist")
        elif inner in chain + [path]:
            faults.append(f"{where}: sources {inner} within itself")
        else:
            lines.append(f"# begin {inner}")
            lines.extend(flatten(inner, chain + [path], faults))
            lines.append(f"# end {inner}")
    return lines


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: flatten_sdc.py MODE_SDC OUTPUT")
    top, output = sys.argv[1], sys.argv[2]

    if not os.path.isfile(top):
        sys.exit(f"flatten_sdc: {top} does not exist")

    faults = []
    lines = flatten(top, [], faults)
    if faults:
        for fault in faults:
            print(f"FAIL  {fault}")
        print(f"flatten_sdc: {len(faults)} FAILED")
        sys.exit(1)

    with open(output, "w") as handle:
        handle.write(f"# {top} with its constraint files inlined\n")
        handle.write("\n".join(lines) + "\n")
    print(f"flatten_sdc: {top} to {output}")


if __name__ == "__main__":
    main()
