#!/usr/bin/env python3
# ============================================================================
# compose.py
# Run record filled in from the diagnosis tables
# ============================================================================

import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout

template, record = sys.argv[1], sys.argv[2]
out = os.environ["DIAG_OUT"]
FIGURE = re.compile(r"\{\{([\w.]+\.json):([\w. ,-]+?)(?::(%[^}]+))?\}\}")
stores = {}


def figure(match):
    name, path, style = match.group(1), match.group(2), match.group(3) or "%s"
    if name not in stores:
        with open(layout.need(os.path.join(out, name))) as store:
            stores[name] = json.load(store)
    value = stores[name]
    for key in path.split("."):
        if isinstance(value, list):
            value = value[int(key)]
            continue
        if key not in value:
            layout.fail("%s has no %s" % (name, path))
        value = value[key]
    if "," in style:
        return format(value, style[1:])
    return style % value


lines = []
for line in open(layout.need(template)):
    match = re.match(r"^\.\. table-from:: (\S+)\s*$", line)
    if match:
        lines.append(open(layout.need(os.path.join(out, match.group(1)))).read())
        continue
    lines.append(FIGURE.sub(figure, line))
text = "".join(lines)
if "{{" in text:
    layout.fail("unfilled figure in %s: %s" % (template, text[text.index("{{"):text.index("{{") + 60]))
with open(record, "w") as store:
    store.write(text)
print("wrote %s" % record)
