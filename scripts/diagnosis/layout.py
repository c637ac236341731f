# ============================================================================
# layout.py
# LEF, DEF and netlist readers of the diagnosis
# ============================================================================

from array import array
import os
import re
import sys

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LEF_DIR = os.path.join(PLATFORM, "lef")
TECH_LEF = os.path.join(LEF_DIR, "asap7_tech_1x_201209.lef")
CELL_LEFS = [os.path.join(LEF_DIR, "asap7sc7p5t_28_%s_1x_220121a.lef" % tag) for tag in ("R", "L", "SL")]
SRAM_LEF = os.path.join(LEF_DIR, "fakeram_256x64.lef")

SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SCAN_TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP PRE", "ENDCAP POST", "ENDCAP"}

REPAIR_BUFFER = re.compile(r"^(rebuffer|max|split|load|input|output)")
HOLD = re.compile(r"^hold[0-9]+$")
CLOCK = re.compile(r"^(clkbuf|clkload|clk_)")


def fail(text):
    sys.stderr.write("diagnosis: %s\n" % text)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail("missing file %s" % path)
    return path


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height

    @property
    def block(self):
        return self.kind.startswith("BLOCK")

    @property
    def physical(self):
        return self.kind in PHYSICAL_CLASSES or self.name.startswith(("DECAP", "FILLER", "TAPCELL"))


def read_lef(path, masters, layers):
    macro = None
    pin = None
    layer = None
    with open(need(path)) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = Master(words[1])
                masters[macro.name] = macro
            elif macro is None:
                if key == "LAYER" and len(words) == 2:
                    layer = {"name": words[1]}
                elif layer is not None and key == "DIRECTION":
                    layer["direction"] = words[1]
                    layers[layer["name"]] = layer
                elif layer is not None and key == "PITCH" and "pitch" not in layer:
                    layer["pitch"] = float(words[-2] if len(words) > 3 else words[1])
                elif key == "END" and layer is not None and len(words) == 2 and words[1] == layer["name"]:
                    layer = None
            elif key == "CLASS" and pin is None and not macro.kind:
                macro.kind = " ".join(w for w in words[1:] if w != ";")
            elif key == "SIZE":
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif key == "PIN":
                pin = words[1]
                macro.pins[pin] = "INPUT"
            elif key == "DIRECTION" and pin is not None:
                macro.pins[pin] = words[1]
            elif key == "END" and len(words) == 2:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == macro.name:
                    macro = None
                    pin = None


def read_libraries(port_lef):
    masters = {}
    layers = {}
    for path in [TECH_LEF] + CELL_LEFS + [SRAM_LEF, port_lef]:
        read_lef(path, masters, layers)
    for name in SIGNAL_LAYERS:
        if name not in layers or "pitch" not in layers[name]:
            fail("no direction or pitch of %s in %s" % (name, TECH_LEF))
    return masters, layers


def short_master(name):
    return name.split("_ASAP7")[0]


def is_flop(master):
    return short_master(master).startswith(("DFF", "SDF"))


def is_clock_gate(master):
    return master.startswith("ICG")


# ----------------------------------------------------------------------------
# Instance classes
# ----------------------------------------------------------------------------
CLASSES = ["flops", "clock gates", "synthesized logic", "repair buffers", "repair remaps",
           "clock tree", "hold buffers", "other"]


def instance_class(name, master):
    if is_clock_gate(master):
        return "clock gates"
    if is_flop(master):
        return "flops"
    if HOLD.match(name):
        return "hold buffers"
    if CLOCK.match(name):
        return "clock tree"
    if name.startswith("remap"):
        return "repair remaps"
    if REPAIR_BUFFER.match(name):
        return "repair buffers"
    if name.startswith(("_", "u_")):
        return "synthesized logic"
    return "other"


# ----------------------------------------------------------------------------
# Netlist and DEF components
# ----------------------------------------------------------------------------
INSTANCE_LINE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(\s*$")


def read_netlist_instances(path):
    found = []
    with open(need(path)) as netlist:
        for line in netlist:
            match = INSTANCE_LINE.match(line)
            if match and match.group(1) != "module":
                found.append((plain(match.group(2)), match.group(1)))
    if not found:
        fail("no instances read from %s" % path)
    return found


def read_def_components(path):
    found = []
    expected = None
    with open(need(path)) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                expected = int(line.split()[1])
                break
        if expected is None:
            fail("no COMPONENTS in %s" % path)
        for line in text:
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if not words or words[0] != "-":
                if words and words[0] not in ("+",):
                    fail("unparsed component line in %s: %s" % (path, line.strip()))
                continue
            place = None
            if "(" in words:
                at = words.index("(")
                place = (int(words[at + 1]), int(words[at + 2]), words[at + 4])
            found.append((plain(words[1]), words[2], place))
    if len(found) != expected:
        fail("%s declares %d components and holds %d" % (path, expected, len(found)))
    return found


# ----------------------------------------------------------------------------
# DEF nets with their routes
# ----------------------------------------------------------------------------
def _route_points(words, start):
    points = []
    at = start
    while at < len(words):
        word = words[at]
        if word == "(":
            points.append((words[at + 1], words[at + 2]))
            at += 3
            while words[at] != ")":
                at += 1
            at += 1
        elif word == "RECT":
            at += 6
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            at += 2
        else:
            at += 1
    return points


def read_def_nets(path):
    """Port directions, and the connections, per-layer length (um) and
    straight segments of each net."""
    units = None
    connections = {}
    lengths = {}
    segments = [array("b"), array("i"), array("i"), array("i"), array("i")]
    layer_index = {name: index for index, name in enumerate(SIGNAL_LAYERS)}
    ports = {}
    with open(need(path)) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("    - ") and "+ DIRECTION" in line:
                words = line.split()
                ports[plain(words[1])] = words[words.index("DIRECTION") + 1]
            if line.startswith("NETS"):
                break
        else:
            fail("no NETS in %s" % path)
        if units is None:
            fail("no UNITS in %s" % path)
        name = None
        pins = None
        length = None
        in_route = False
        for line in text:
            if line.startswith("END NETS"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "-":
                name = plain(words[1])
                pins = []
                length = [0.0] * len(SIGNAL_LAYERS)
                in_route = False
                rest = words[2:]
            else:
                rest = words
            if name is None:
                fail("unparsed net line in %s: %s" % (path, line.strip()))
            at = 0
            while at < len(rest):
                word = rest[at]
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    in_route = True
                    layer = rest[at + 1]
                    points = _route_points(rest, at + 2)
                    if layer in layer_index and len(points) > 1:
                        index = layer_index[layer]
                        x0, y0 = int(points[0][0]), int(points[0][1])
                        for px, py in points[1:]:
                            x1 = x0 if px == "*" else int(px)
                            y1 = y0 if py == "*" else int(py)
                            length[index] += (abs(x1 - x0) + abs(y1 - y0)) / units
                            for column, value in enumerate((index, x0, y0, x1, y1)):
                                segments[column].append(value)
                            x0, y0 = x1, y1
                    break
                if word == "(" and not in_route:
                    pins.append((plain(rest[at + 1]), plain(rest[at + 2])))
                    at += 4
                    continue
                if word == "+" and at + 1 < len(rest) and rest[at + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    at += 2
                    continue
                at += 1
            if line.rstrip().endswith(";"):
                connections[name] = pins
                lengths[name] = length
                name = None
    if not connections:
        fail("no nets read from %s" % path)
    return units, ports, connections, lengths, segments


# ----------------------------------------------------------------------------
# reStructuredText tables
# ----------------------------------------------------------------------------
def rst_table(header, rows, title=None):
    cells = [[str(value) for value in header]] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        out = []
        for column, value in enumerate(row):
            if column == 0:
                out.append(value.ljust(widths[column]))
            else:
                out.append(value.rjust(widths[column]))
        return "  ".join(out).rstrip()

    lines = [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule]
    if title:
        lines = [title, ""] + lines
    return "\n".join(lines) + "\n"
