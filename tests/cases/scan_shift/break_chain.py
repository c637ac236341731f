#!/usr/bin/env python3
# ============================================================================
# break_chain.py
# Copies a netlist with one scan input tied low
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")

# Nets that a flop's QN drives, so that the cut lands inside a chain
flop_outputs = set(re.findall(r"\.QN\(([^()\s]+)\)", "\n".join(lines)))

for number, line in enumerate(lines):
    match = re.match(r"^(\s+)\.SI\(([^()\s]+)\)(.*)$", line)
    if match and match[2] in flop_outputs:
        lines[number] = f"{match[1]}.SI(1'b0){match[3]}"
        print(f"case: SI of the flop at line {number + 1} tied low, was {match[2]}")
        break
else:
    sys.exit("case: no flop with its scan input on another flop")

open(target, "w").write("\n".join(lines))
