#!/usr/bin/env python3
# ============================================================================
# unknown_reset_value.py
# Copies the receive checker with an unknown link-up reset value
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
changed, count = re.subn(r"(\n\s*stat_link_up\s*<= )1'b0;", r"\g<1>1'bx;", text, count=1)
if count != 1:
    sys.exit(f"case: no reset of stat_link_up found in {source}")
open(target, "w").write(changed)
print(f"case: stat_link_up resets to x in a copy of {source}")
