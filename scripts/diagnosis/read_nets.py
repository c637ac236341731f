#!/usr/bin/env python3
# ============================================================================
# read_nets.py
# Routed DEF read once into a pickle
# ============================================================================

import os
import pickle
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout

source, target = sys.argv[1], sys.argv[2]
units, ports, connections, lengths, segments = layout.read_def_nets(source)
components = layout.read_def_components(source)
with open(target + ".tmp", "wb") as store:
    pickle.dump({"units": units, "ports": ports, "connections": connections, "lengths": lengths, "segments": segments,
                 "components": components}, store, protocol=pickle.HIGHEST_PROTOCOL)
os.replace(target + ".tmp", target)
total = [sum(length[index] for length in lengths.values()) for index in range(len(layout.SIGNAL_LAYERS))]
print("%s: %d nets, %d components, %d segments" % (source, len(connections), len(components), len(segments[0])))
for name, value in zip(layout.SIGNAL_LAYERS, total):
    print("  %s %12.1f um" % (name, value))
print("  all %12.1f um" % sum(total))
