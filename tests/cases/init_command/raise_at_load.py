#!/usr/bin/env python3
# ============================================================================
# raise_at_load.py
# core_regs that raises a bank's request as the command loads
# ============================================================================

import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
anchor = "                        index <= init_index_reg[8:0];\n"
if text.count(anchor) != 1:
    sys.exit(f"raise_at_load: anchor not found once in {source}")
text = text.replace(anchor, anchor + "                        valid <= 1'b1;\n")
open(target, "w").write(text)
