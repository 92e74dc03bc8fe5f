#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

from layout_files import Failure, def_section, unescape

# TARGETS
# Each data port is timed against the clock of its interface. Delays from the clocks must be shorter in the
# fast view than in the slow one, since a view written with both corners loaded takes the slow delays for
# both. Setup and hold arcs are left out of that comparison: the clock latency inside them falls too.
DELAY_ARCS = {"rising_edge", "falling_edge", "combinational", "max_clock_tree_path", "min_clock_tree_path"}
PORT_CLOCKS = {"fe_": "clk_fe", "cmd_": "clk_core", "rec_": "clk_core", "cap_": "clk_core"}
CLOCKS = {"clk_core", "clk_fe"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TOLERANCE_UM = 0.0005
FILL_CELL = re.compile(r"sg13g2_fill_\d+$")
# Sign-off's corners scale the nominal capacitance by these factors and keep the resistance.
RC_SCALE = {"slow": 1.12, "fast": 0.88}
# Port slack of the handed constraints against the original ones, and the port groups that must be timed.
PORT_SLACK_TOLERANCE_NS = 0.005
PORT_GROUPS = ["fe_", "cmd_", "rec_", "cap_", "scan_", "rst_"]
REQUIRED_GROUPS = ["fe_", "cmd_", "rec_", "cap_"]
CONSTANT_PORTS = {"scan_en", "test_mode"}
# A timing view may read a port's slack larger than flat timing by this much at most.
VIEW_OPTIMISM_NS = 0.005

# DEF orientations as OpenDB reads them: a pin's shapes turn about its placement point.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
    "FW": lambda x, y: (y, x),
}


def orient_rect(orientation, x0, y0, x1, y1, owner):
    if orientation not in ORIENTATIONS:
        raise Failure(f"{owner} has orientation {orientation}, which this check does not read")
    turn = ORIENTATIONS[orientation]
    ax, ay = turn(x0, y0)
    bx, by = turn(x1, y1)
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


# TECHNOLOGY LEF
def read_tech_lef(path, scale):
    with open(path) as handle:
        lines = handle.read().splitlines()
    layers = {}
    vias = {}
    position = 0
    while position < len(lines):
        words = lines[position].split()
        position += 1
        if len(words) >= 2 and words[0].upper() == "LAYER" and not lines[position - 1].startswith(" "):
            name = words[1]
            layer = {"type": None, "width": None}
            while position < len(lines) and lines[position].split()[:2] != ["END", name]:
                inner = lines[position].split()
                if inner[:1] == ["TYPE"]:
                    layer["type"] = inner[1]
                elif inner[:1] == ["WIDTH"] and len(inner) == 3 and layer["width"] is None:
                    layer["width"] = round(float(inner[1]) * scale)
                position += 1
            layers[name] = layer
        elif len(words) >= 2 and words[0].upper() == "VIA":
            name = words[1]
            shapes = []
            layer = None
            while position < len(lines) and lines[position].split()[:2] != ["END", name]:
                inner = lines[position].replace(";", " ").split()
                if inner[:1] == ["LAYER"]:
                    layer = inner[1]
                elif inner[:1] == ["RECT"]:
                    if layer is None or len(inner) != 5:
                        raise Failure(f"{path}: via {name}: unparsed line '{lines[position].strip()}'")
                    shapes.append((layer, *(round(float(value) * scale) for value in inner[1:])))
                elif inner[:1] in (["POLYGON"], ["VIARULE"]):
                    raise Failure(f"{path}: via {name}: {inner[0]} is not read by this check")
                position += 1
            vias[name] = shapes
    if not layers or not vias:
        raise Failure(f"{path}: no layers or vias")
    return layers, vias


# DEF
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    scale = int(units.group(1))
    origin = (int(die.group(1)), int(die.group(2)))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    pins = read_def_pins(def_section(text, "PINS", path), path, scale, origin)
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", def_section(text, "COMPONENTS", path), re.M):
        components[unescape(match.group(1))] = match.group(2)
    vias_match = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    rules_match = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    return {"width": x1 - x0, "height": y1 - y0, "scale": scale, "origin": origin, "pins": pins,
            "components": components, "text": text,
            "vias": vias_match.group(1) if vias_match else "",
            "rules": rules_match.group(1) if rules_match else ""}


def read_def_pins(section, path, scale, origin):
    pins = {}
    for entry in section.split(";"):
        if not entry.strip():
            continue
        head = re.match(r"\s*- (\S+) \+ NET (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        if not head or not direction:
            raise Failure(f"{path}: unparsed pin entry {entry.strip()[:60]}")
        name = unescape(head.group(1))
        use = re.search(r"\+ USE (\w+)", entry)
        if re.search(r"\+ (POLYGON|VIA) ", entry):
            raise Failure(f"{path}: pin {name} has a polygon or via shape, which this check does not read")
        ports = re.split(r"\+ PORT\b", entry)
        if len(ports) > 1:
            ports = ports[1:]
        rects = set()
        for port in ports:
            shapes = re.findall(r"\+ LAYER (\S+)(?: MASK \d+| SPACING \d+| DESIGNRULEWIDTH \d+)* "
                                r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not shapes or not place or len(shapes) != port.count("+ LAYER"):
                raise Failure(f"{path}: pin {name} has no shape or place, or a shape this check does not read")
            px, py = int(place.group(1)), int(place.group(2))
            for layer, *corners in shapes:
                ax, ay, bx, by = orient_rect(place.group(3), *(int(value) for value in corners), f"{path}: pin {name}")
                rects.add((layer, px + ax - origin[0], py + ay - origin[1], px + bx - origin[0], py + by - origin[1]))
        pins[name] = {"direction": direction.group(1), "use": use.group(1) if use else "SIGNAL",
                      "rects": rects, "scale": scale}
    return pins


def microns(rects, scale):
    return {(layer, *(round(value / scale, 3) for value in corners)) for layer, *corners in rects}


# DEF ROUTING
def read_def_vias(section, tech_vias, path):
    vias = dict(tech_vias)
    for entry in section.split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise Failure(f"{path}: unparsed via entry {entry.strip()[:60]}")
        name = words[1]
        text = " ".join(words[2:])
        if "+ VIARULE" in text:
            numbers = {}
            for key, count in (("CUTSIZE", 2), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2), ("ORIGIN", 2),
                               ("OFFSET", 4)):
                match = re.search(rf"\+ {key}((?: -?\d+){{{count}}})", text)
                numbers[key] = [int(value) for value in match.group(1).split()] if match else None
            layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", text)
            if not layers or None in (numbers["CUTSIZE"], numbers["CUTSPACING"], numbers["ENCLOSURE"]) \
                    or "+ PATTERN" in text:
                raise Failure(f"{path}: via {name}: unparsed rule parameters")
            rows, columns = numbers["ROWCOL"] or (1, 1)
            width = columns * numbers["CUTSIZE"][0] + (columns - 1) * numbers["CUTSPACING"][0]
            height = rows * numbers["CUTSIZE"][1] + (rows - 1) * numbers["CUTSPACING"][1]
            ox, oy = numbers["ORIGIN"] or (0, 0)
            offsets = numbers["OFFSET"] or (0, 0, 0, 0)
            enclosure = numbers["ENCLOSURE"]
            shapes = []
            for index, layer in enumerate((layers.group(1), layers.group(2))):
                ex, ey = enclosure[2 * index], enclosure[2 * index + 1]
                dx, dy = ox + offsets[2 * index], oy + offsets[2 * index + 1]
                shapes.append((layer, dx - width // 2 - ex, dy - height // 2 - ey,
                               dx + width - width // 2 + ex, dy + height - height // 2 + ey))
            vias[name] = shapes
        else:
            rects = re.findall(r"\+ RECT (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if not rects or "POLYGON" in text:
                raise Failure(f"{path}: via {name}: unparsed shapes")
            vias[name] = [(layer, *(int(value) for value in corners)) for layer, *corners in rects]
    return vias


def read_rules(section, path):
    rules = {}
    for entry in section.split(";"):
        name = re.match(r"\s*- (\S+)", entry)
        if not name:
            continue
        rules[name.group(1)] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", entry)}
    return rules


def segment(layer, start, end, width, special):
    (x0, y0, extension0), (x1, y1, extension1) = start, end
    half = width // 2
    if extension0 is None:
        extension0 = 0 if special else half
    if extension1 is None:
        extension1 = 0 if special else half
    if y0 == y1:
        (left, left_extension), (right, right_extension) = sorted([(x0, extension0), (x1, extension1)])
        return (layer, left - left_extension, y0 - half, right + right_extension, y0 + width - half)
    if x0 == x1:
        (low, low_extension), (high, high_extension) = sorted([(y0, extension0), (y1, extension1)])
        return (layer, x0 - half, low - low_extension, x0 + width - half, high + high_extension)
    return None


def place_via(shapes, via, x, y, orientation, owner):
    for layer, *corners in via:
        ax, ay, bx, by = orient_rect(orientation, *corners, owner)
        shapes.append((layer, x + ax, y + ay, x + bx, y + by))


def read_routes(layout, tech_layers, tech_vias, path):
    """Every wire, patch and via shape of NETS and SPECIALNETS, in DEF units."""
    vias = read_def_vias(layout["vias"], tech_vias, path)
    rules = read_rules(layout["rules"], path)
    shapes = []
    for section_name, special in (("SPECIALNETS", True), ("NETS", False)):
        tokens = def_section(layout["text"], section_name, path).split()
        position = 0
        count = len(tokens)
        while position < count:
            if tokens[position] != "-":
                raise Failure(f"{path}: {section_name}: unparsed token '{tokens[position]}'")
            net = tokens[position + 1]
            end = tokens.index(";", position)
            statement = tokens[position + 2:end]
            position = end + 1
            rule = None
            if "NONDEFAULTRULE" in statement:
                rule = rules.get(statement[statement.index("NONDEFAULTRULE") + 1])
                if rule is None:
                    raise Failure(f"{path}: net {net} names an unknown rule")
            read_net_routes(statement, net, special, rule, tech_layers, vias, shapes, path)
    return shapes


NET_KEYWORDS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PROPERTY"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def read_net_routes(statement, net, special, rule, tech_layers, vias, shapes, path):
    index = 0
    count = len(statement)
    owner = f"{path}: net {unescape(net)}"
    # connections come first, in parentheses
    while index < count and statement[index] != "+":
        index += 1
    while index < count:
        if statement[index] != "+":
            raise Failure(f"{owner}: unparsed token '{statement[index]}'")
        keyword = statement[index + 1]
        if keyword in WIRING:
            index = read_wiring(statement, index + 2, special, rule, tech_layers, vias, shapes, owner)
        elif keyword in ("RECT", "POLYGON", "VIA", "SUBNET", "VPIN", "SHIELDNET", "SHIELD"):
            raise Failure(f"{owner}: + {keyword} is not read by this check")
        elif keyword in NET_KEYWORDS:
            index += 2
            while index < count and statement[index] != "+":
                index += 1
        else:
            raise Failure(f"{owner}: unknown keyword + {keyword}")


def read_wiring(statement, index, special, rule, tech_layers, vias, shapes, owner):
    count = len(statement)
    while True:
        layer = statement[index]
        if layer not in tech_layers:
            raise Failure(f"{owner}: unknown layer '{layer}'")
        index += 1
        if special:
            width = int(statement[index])
            index += 1
        else:
            width = (rule or {}).get(layer, tech_layers[layer]["width"])
        previous = None
        while index < count and statement[index] not in ("NEW",):
            word = statement[index]
            if word == "+":
                keyword = statement[index + 1]
                if keyword in ("SHAPE", "STYLE") and special:
                    if keyword == "STYLE":
                        raise Failure(f"{owner}: + STYLE is not read by this check")
                    index += 3
                    continue
                return index
            if word == "TAPER":
                width = tech_layers[layer]["width"]
                index += 1
            elif word in ("TAPERRULE", "STYLE"):
                raise Failure(f"{owner}: {word} is not read by this check")
            elif word == "MASK":
                index += 2
            elif word == "(":
                close = statement.index(")", index)
                values = statement[index + 1:close]
                if len(values) not in (2, 3):
                    raise Failure(f"{owner}: unparsed point {' '.join(values)}")
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                point = (x, y, int(values[2]) if len(values) == 3 else None)
                if previous is not None:
                    shape = segment(layer, previous, point, width, special)
                    if shape is None:
                        raise Failure(f"{owner}: diagonal wire on {layer}")
                    shapes.append(shape)
                previous = point
                index = close + 1
            elif word == "RECT":
                if statement[index + 1] != "(" or statement[index + 6] != ")" or previous is None:
                    raise Failure(f"{owner}: unparsed RECT")
                dx0, dy0, dx1, dy1 = (int(value) for value in statement[index + 2:index + 6])
                shapes.append((layer, previous[0] + dx0, previous[1] + dy0, previous[0] + dx1, previous[1] + dy1))
                index += 7
            elif word == "VIRTUAL":
                close = statement.index(")", index)
                values = statement[index + 2:close]
                previous = (previous[0] if values[0] == "*" else int(values[0]),
                            previous[1] if values[1] == "*" else int(values[1]), None)
                index = close + 1
            elif word in vias:
                if previous is None:
                    raise Failure(f"{owner}: via {word} before any point")
                orientation = "N"
                if index + 1 < count and statement[index + 1] in ORIENTATIONS:
                    orientation = statement[index + 1]
                    index += 1
                if index + 1 < count and statement[index + 1] == "DO":
                    raise Failure(f"{owner}: via arrays are not read by this check")
                place_via(shapes, vias[word], previous[0], previous[1], orientation, owner)
                metals = [name for name, *_ in vias[word] if tech_layers.get(name, {}).get("type") == "ROUTING"]
                others = [name for name in metals if name != layer]
                if others:
                    layer = others[0]
                index += 1
            else:
                raise Failure(f"{owner}: unparsed token '{word}'")
        if index >= count:
            return index
        index += 1


def subtract(piece, rect):
    x0, y0, x1, y1 = piece
    a0, b0, a1, b1 = rect
    if a0 >= x1 or a1 <= x0 or b0 >= y1 or b1 <= y0:
        return [piece]
    parts = []
    if b0 > y0:
        parts.append((x0, y0, x1, b0))
    if b1 < y1:
        parts.append((x0, b1, x1, y1))
    low, high = max(y0, b0), min(y1, b1)
    if a0 > x0:
        parts.append((x0, low, a0, high))
    if a1 < x1:
        parts.append((a1, low, x1, high))
    return parts


def uncovered(shapes, covers):
    """Shapes, or the parts of them, that lie outside every cover rectangle of their layer."""
    bucket = 50000
    index = defaultdict(lambda: defaultdict(list))
    for layer, rects in covers.items():
        for rect in rects:
            for column in range(rect[0] // bucket, rect[2] // bucket + 1):
                index[layer][column].append(rect)
    outside = []
    for layer, *corners in shapes:
        pieces = [tuple(corners)]
        seen = set()
        for column in range(corners[0] // bucket, corners[2] // bucket + 1):
            for rect in index[layer].get(column, ()):
                if rect in seen:
                    continue
                seen.add(rect)
                pieces = [part for piece in pieces for part in subtract(piece, rect)]
                if not pieces:
                    break
            if not pieces:
                break
        outside += [(layer, *piece) for piece in pieces]
    return outside


# LEF
def read_lef(path, top):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(rf"^MACRO {re.escape(top)}\s(.*?)^END {re.escape(top)}", text, re.S | re.M)
    if not macro:
        raise Failure(f"{path}: no macro {top}")
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    origin = re.search(r"ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", body)
    if not size:
        raise Failure(f"{path}: macro {top} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s(.*?)^\s*END \1\s*$", body, re.S | re.M):
        name = unescape(pin.group(1))
        direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
        use = re.search(r"USE\s+(\w+)", pin.group(2))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "rects": read_rects(pin.group(2), path, name)}
    obstruction = re.search(r"^\s*OBS\s(.*?)^\s*END\s*$", body, re.S | re.M)
    blocked = defaultdict(list)
    if obstruction:
        for layer, *corners in read_rects(obstruction.group(1), path, "OBS"):
            blocked[layer].append(tuple(corners))
    return {"width": float(size.group(1)), "height": float(size.group(2)),
            "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
            "pins": pins, "blocked": blocked}


def read_rects(text, path, owner):
    rects = set()
    layer = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None:
                raise Failure(f"{path}: {owner} has a RECT before any LAYER")
            numbers = [float(word) for word in words[1:] if word != ";"]
            if len(numbers) != 4:
                raise Failure(f"{path}: {owner}: unparsed line '{line.strip()}'")
            rects.add((layer, *(round(value, 3) for value in numbers)))
        elif words[0] in ("POLYGON", "VIA"):
            raise Failure(f"{path}: {owner}: {words[0]} shapes are not read by this check")
    return rects


# NETLIST
def read_ports(path, top):
    ports = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", line)
            if match:
                width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 0
                for name in match.group(4).split(","):
                    ports[unescape(name.strip())] = {"direction": match.group(1), "width": width}
            elif re.match(r"\s*(wire|assign|endmodule|\w+\s+\S+\s*\()", line) and ports:
                break
    if not ports:
        raise Failure(f"{path}: no ports of module {top}")
    return ports


def read_instances(path):
    """Instance name to (master, set of nets on its pins)."""
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in re.finditer(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);", text, re.S | re.M):
        nets = {unescape(net.strip()) for net in re.findall(r"\.\\?\S+?\s*\(([^()]*)\)", match.group(3))}
        instances[unescape(match.group(2).strip())] = (match.group(1), nets)
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


# PARASITICS
def read_spef(path):
    """Net name to (total capacitance, summed resistance)."""
    names = {}
    nets = {}
    units = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                words = line.split()
                current = unescape(names.get(words[1], words[1]))
                nets[current] = [float(words[2]), 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*END")):
                section = None
            elif section == "res" and line.strip():
                words = line.split()
                nets[current][1] += float(words[3])
            elif line.startswith(("*C_UNIT", "*R_UNIT")):
                words = line.split()
                units[words[0]] = (float(words[1]), words[2])
            elif line.startswith("*") and current is None and re.match(r"^\*\d+ \S", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
    if units.get("*C_UNIT") != (1.0, "PF") or units.get("*R_UNIT") != (1.0, "OHM"):
        raise Failure(f"{path}: units {units}, not 1 PF and 1 OHM")
    if not nets:
        raise Failure(f"{path}: no nets")
    return nets


def routed_nets(layout, path):
    section = def_section(layout["text"], "NETS", path)
    return {unescape(entry.split(None, 1)[0]) for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]
            if "+ ROUTED" in entry}


# CONSTRAINTS
def read_constraints(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    delays = defaultdict(set)
    problems = []
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "source" or "-reference_pin" in words or "-library" in words:
            problems.append(f"{path}:{number}: {line.strip()[:90]}")
        if words[0] in ("set_input_delay", "set_output_delay"):
            port = re.search(r"\[get_ports (?:\{([^}]+)\}|([^\s\]]+))\]\s*$", line)
            sides = [side for side in ("-min", "-max") if side in words]
            if not port or len(sides) != 1:
                problems.append(f"{path}:{number}: unparsed delay '{line.strip()[:90]}'")
                continue
            for name in (port.group(1) or port.group(2)).split():
                delays[unescape(name)].add((words[0], sides[0]))
    clocks = set(re.findall(r"^create_clock -name (\S+)", text, re.M))
    return delays, clocks, problems


# PORT TIMING
def read_port_slacks(path):
    slacks = {}
    corner = None
    ended = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("PORT SLACK END"):
                ended = True
            elif line.startswith("PORT SLACK "):
                corner = line.split()[2]
            elif line.startswith("port "):
                words = line.split()
                if len(words) != 5:
                    raise Failure(f"{path}: unparsed line '{line.strip()}'")
                slacks[words[1]] = (words[2], tuple(None if word == "untimed" else float(word) for word in words[3:]))
            elif line.startswith("FAIL"):
                raise Failure(f"{path}: {line.strip()}")
    if not ended or not slacks:
        raise Failure(f"{path}: no complete port slack report")
    return corner, slacks


def port_group(name):
    for prefix in PORT_GROUPS:
        if name.startswith(prefix):
            return prefix + "*"
    return "other"


# LIBERTY
def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.!\[\]+\-]+|[(){};:,]', text)


def parse_group(tokens, position):
    # tokens[position] is the group's name, followed by its arguments and a body in braces
    name = tokens[position]
    if tokens[position + 1] != "(":
        raise Failure(f"Liberty: '{name}' is not followed by '('")
    position += 2
    arguments = []
    while tokens[position] != ")":
        if tokens[position] != ",":
            arguments.append(tokens[position].strip('"'))
        position += 1
    position += 1
    group = {"kind": name, "args": arguments, "attrs": {}, "groups": []}
    if tokens[position] == ";":
        return group, position + 1
    if tokens[position] != "{":
        raise Failure(f"Liberty: group {name}({', '.join(arguments)}) has no body")
    position += 1
    while tokens[position] != "}":
        word = tokens[position]
        if tokens[position + 1] == ":":
            value = []
            position += 2
            while tokens[position] != ";":
                value.append(tokens[position].strip('"'))
                position += 1
            group["attrs"][word] = " ".join(value)
            position += 1
        elif tokens[position + 1] == "(":
            child, position = parse_group(tokens, position)
            group["groups"].append(child)
        else:
            raise Failure(f"Liberty: unparsed token '{word}' in {name}")
    return group, position + 1


def read_liberty(path, top):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    library, end = parse_group(tokens, 0)
    if library["kind"] != "library" or end != len(tokens):
        raise Failure(f"{path}: not one library group")
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["args"] == [top]]
    if len(cells) != 1:
        raise Failure(f"{path}: {len(cells)} cells named {top}")
    pins = {}
    for group in cells[0]["groups"]:
        if group["kind"] == "pin":
            pins[unescape(group["args"][0])] = {"group": group, "width": 0}
        elif group["kind"] == "bus":
            bits = [child for child in group["groups"] if child["kind"] == "pin"]
            width = len(bits)
            pins[unescape(group["args"][0])] = {"group": group, "width": width}
    return pins


def arcs(pin):
    found = []
    groups = [pin["group"]] + [child for child in pin["group"]["groups"] if child["kind"] == "pin"]
    for group in groups:
        for timing in (child for child in group["groups"] if child["kind"] == "timing"):
            values = []
            for table in timing["groups"]:
                numbers = re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", table_values(table))
                values.extend(float(number) for number in numbers)
            if not values:
                raise Failure(f"pin {pin['group']['args'][0]}: a timing arc has no values")
            found.append({"related": timing["attrs"].get("related_pin", ""),
                          "type": timing["attrs"].get("timing_type", "combinational"),
                          "worst": max(values)})
    return found


def table_values(table):
    # values is a complex attribute, so the parser keeps it as a group without a body
    for child in table["groups"]:
        if child["kind"] == "values":
            return " ".join(child["args"])
    return ""


def port_clock(name):
    for prefix, clock in PORT_CLOCKS.items():
        if name.startswith(prefix):
            return clock
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="tsr_top")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pg-netlist", required=True)
    parser.add_argument("--slow-lib", required=True)
    parser.add_argument("--fast-lib", required=True)
    parser.add_argument("--slow-spef", required=True)
    parser.add_argument("--fast-spef", required=True)
    parser.add_argument("--nominal-spef", required=True, help="the extraction before the corners' scales")
    parser.add_argument("--sdc", action="append", required=True, metavar="FILE",
                        help="a handed constraints file, once for each mode and corner")
    parser.add_argument("--port-timing", nargs=3, action="append", required=True,
                        metavar=("NAME", "ORIGINAL", "HANDED"),
                        help="port slack reports of the original and the handed constraints")
    parser.add_argument("--view-timing", nargs=3, action="append", required=True,
                        metavar=("NAME", "FLAT", "VIEW"),
                        help="port slack reports of the handed netlist and of the Liberty view, both under the "
                             "handed constraints")
    options = parser.parse_args()

    results = []

    def report(name, failures, summary):
        results.append(not failures)
        print(f"{'PASS' if not failures else 'FAIL'}  {name:<20} {summary}")
        for line in failures[:10]:
            print(f"      {line}")
        if len(failures) > 10:
            print(f"      and {len(failures) - 10} more")

    try:
        layout = read_def(options.def_path)
        tech_layers, tech_vias = read_tech_lef(options.tech_lef, layout["scale"])
        abstract = read_lef(options.lef, options.top)
        ports = read_ports(options.netlist, options.top)
        pg_ports = read_ports(options.pg_netlist, options.top)
        instances = read_instances(options.netlist)
        pg_instances = read_instances(options.pg_netlist)
        views = {"slow": read_liberty(options.slow_lib, options.top),
                 "fast": read_liberty(options.fast_lib, options.top)}
        parasitics = {"slow": read_spef(options.slow_spef), "fast": read_spef(options.fast_spef)}
        nominal = read_spef(options.nominal_spef)
        routes = read_routes(layout, tech_layers, tech_vias, options.def_path)
        routed = routed_nets(layout, options.def_path)
        constraints = {path: read_constraints(path) for path in options.sdc}
        port_timing = [(name, read_port_slacks(original), read_port_slacks(handed))
                       for name, original, handed in options.port_timing]
        view_timing = [(name, read_port_slacks(flat), read_port_slacks(view)) for name, flat, view in options.view_timing]
    except (Failure, OSError, IndexError, ValueError, KeyError) as error:
        print(f"FAIL  reading            {error}")
        print("HANDOFF CHECK FAIL")
        return 1
    scale = layout["scale"]

    # OUTLINE
    failures = []
    if abs(abstract["width"] - layout["width"]) > TOLERANCE_UM or abs(abstract["height"] - layout["height"]) > TOLERANCE_UM:
        failures.append(f"LEF {abstract['width']} x {abstract['height']}, DEF {layout['width']} x {layout['height']}")
    if abstract["origin"] != (0.0, 0.0):
        failures.append(f"LEF origin {abstract['origin']}")
    report("outline", failures, f"{abstract['width']:.2f} x {abstract['height']:.2f} um")

    # PINS
    signal_pins = {name for name, pin in layout["pins"].items() if pin["use"] == "SIGNAL"}
    port_bits = set()
    for name, port in ports.items():
        port_bits |= {f"{name}[{bit}]" for bit in range(port["width"])} if port["width"] else {name}
    failures = [f"{name} only in the layout" for name in sorted(signal_pins - set(abstract["pins"]))]
    failures += [f"{name} only in the LEF" for name in sorted(set(abstract["pins"]) - signal_pins - set(SUPPLIES))]
    failures += [f"{name} is a port of the netlist without a pin" for name in sorted(port_bits - signal_pins)]
    failures += [f"{name} is a pin without a port" for name in sorted(signal_pins - port_bits)]
    for name in sorted(signal_pins & set(abstract["pins"])):
        lef_pin, def_pin = abstract["pins"][name], layout["pins"][name]
        if lef_pin["direction"] != def_pin["direction"]:
            failures.append(f"{name}: LEF {lef_pin['direction']}, DEF {def_pin['direction']}")
        if lef_pin["rects"] != microns(def_pin["rects"], scale):
            failures.append(f"{name}: LEF shapes {sorted(lef_pin['rects'])}, DEF {sorted(microns(def_pin['rects'], scale))}")
    report("pins", failures, f"{len(signal_pins)} signal pins, the same names, directions and shapes")

    # SUPPLIES
    failures = []
    for name, use in SUPPLIES.items():
        pin = abstract["pins"].get(name)
        if pin is None or pin["use"] != use:
            failures.append(f"{name}: no pin with USE {use}")
        elif not pin["rects"] or {rect[0] for rect in pin["rects"]} != {SUPPLY_LAYER}:
            failures.append(f"{name}: shapes on {sorted({rect[0] for rect in pin['rects']})}, not {SUPPLY_LAYER} alone")
    missing = [layer for layer in BLOCKED_LAYERS if layer not in abstract["blocked"]]
    if missing:
        failures.append(f"no obstruction on {', '.join(missing)}")
    report("supplies, obstructions", failures, f"{', '.join(SUPPLIES)} on {SUPPLY_LAYER}, obstructions on {BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]}")

    # ROUTED SHAPES
    # Every wire, patch and via shape on the blocked layers lies inside the LEF's obstructions of its layer, or
    # inside a pin.
    shapes = [shape for shape in routes if shape[0] in BLOCKED_LAYERS]
    covers = defaultdict(list)
    for layer, rects in abstract["blocked"].items():
        covers[layer] += [tuple(round(value * scale) for value in rect) for rect in rects]
    for pin in layout["pins"].values():
        for layer, *corners in pin["rects"]:
            covers[layer].append(tuple(corners))
    outside = sorted(set(uncovered([(layer, x0 - layout["origin"][0], y0 - layout["origin"][1], x1 - layout["origin"][0],
                          y1 - layout["origin"][1]) for layer, x0, y0, x1, y1 in shapes], covers)))
    failures = [f"{layer} ({x0 / scale:.3f} {y0 / scale:.3f}) ({x1 / scale:.3f} {y1 / scale:.3f}) outside the obstructions"
                for layer, x0, y0, x1, y1 in outside]
    if not shapes:
        failures.append("no routed shape on the blocked layers")
    counts = defaultdict(int)
    for shape in shapes:
        counts[shape[0]] += 1
    report("routed shapes", failures, f"{len(shapes)} shapes ({', '.join(f'{layer} {counts[layer]}' for layer in BLOCKED_LAYERS)}), "
           f"{len(outside)} outside the obstructions and pins")

    # NETLISTS
    cells = {name: master for name, master in layout["components"].items() if not FILL_CELL.match(master)}
    failures = []
    for label, found in (("netlist", instances), ("supply netlist", pg_instances)):
        failures += [f"{label}: {name} is not placed" for name in sorted(set(found) - set(cells))]
        failures += [f"{label}: {name} ({cells[name]}) is missing" for name in sorted(set(cells) - set(found))]
        failures += [f"{label}: {name} is {found[name][0]}, placed as {cells[name]}"
                     for name in sorted(set(found) & set(cells)) if found[name][0] != cells[name]]
    unpowered = [name for name, (master, nets) in pg_instances.items() if not {"VDD", "VSS"} <= nets]
    failures += [f"supply netlist: {name} misses VDD or VSS" for name in sorted(unpowered)]
    expected = dict(ports)
    expected.update({name: {"direction": "inout", "width": 0} for name in SUPPLIES})
    if pg_ports != expected:
        failures.append(f"supply netlist ports differ: {sorted(set(pg_ports) ^ set(expected))}")
    report("netlists", failures, f"{len(cells)} placed cells in both netlists, every one on VDD and VSS in the supply netlist")

    # LIBERTY PINS
    for corner, pins in views.items():
        failures = []
        for name, port in ports.items():
            pin = pins.get(name)
            if pin is None:
                failures.append(f"{name}: no pin")
                continue
            direction = pin["group"]["attrs"].get("direction")
            if direction != port["direction"]:
                failures.append(f"{name}: direction {direction}, netlist {port['direction']}")
            if pin["width"] != port["width"]:
                failures.append(f"{name}: {pin['width']} bits, netlist {port['width']}")
        failures += [f"{name}: not a port of the netlist" for name in sorted(set(pins) - set(ports))]
        report(f"{corner} view pins", failures, f"{len(ports)} ports")

    # LIBERTY ARCS
    worst = {}
    for corner, pins in views.items():
        failures = []
        counted = 0
        for name, pin in sorted(pins.items()):
            clock = port_clock(name)
            found = arcs(pin)
            for arc in found:
                worst[(corner, name, arc["related"], arc["type"])] = arc["worst"]
            if clock is None:
                continue
            direction = pin["group"]["attrs"].get("direction")
            kinds = {arc["type"] for arc in found if arc["related"] == clock}
            needed = {"setup_rising", "hold_rising"} if direction == "input" else {"rising_edge"}
            if not needed <= kinds:
                failures.append(f"{name}: arcs to {clock} are {sorted(kinds)}, needs {sorted(needed)}")
            foreign = {arc["related"] for arc in found} - {clock}
            if foreign:
                failures.append(f"{name}: arcs to {sorted(foreign)}")
            counted += 1
        report(f"{corner} view arcs", failures, f"{counted} data ports timed against their interface's clock")

    # CORNERS
    failures = []
    compared = 0
    for (corner, name, related, kind), value in sorted(worst.items()):
        if corner != "fast" or kind not in DELAY_ARCS:
            continue
        slow = worst.get(("slow", name, related, kind))
        if slow is None:
            failures.append(f"{name}: {kind} to {related} only in the fast view")
            continue
        compared += 1
        if not value < slow:
            failures.append(f"{name}: {kind} to {related}, fast {value:.3f} not below slow {slow:.3f}")
    if compared == 0:
        failures.append("no arc to compare")
    report("corner order", failures, f"{compared} clock-to-output and clock latency arcs faster in the fast view")

    # PARASITICS
    # Both corners carry exactly the routed nets of the layout, with the nominal extraction's resistance and its
    # capacitance times the corner's scale, within the six digits that the SPEF keeps.
    failures = []
    largest = 0.0
    for corner, nets in parasitics.items():
        failures += [f"{corner}: {name} is routed but has no parasitics" for name in sorted(routed - set(nets))][:5]
        failures += [f"{corner}: {name} has parasitics but is not routed" for name in sorted(set(nets) - routed)][:5]
        failures += [f"{corner}: {name} has no capacitance" for name, (capacitance, _) in nets.items()
                     if name in routed and capacitance <= 0][:5]
        failures += [f"{corner}: {name} is not in the nominal extraction" for name in sorted(set(nets) - set(nominal))][:5]
        for name in sorted(set(nets) & set(nominal)):
            (capacitance, resistance), (base_capacitance, base_resistance) = nets[name], nominal[name]
            error = abs(capacitance - RC_SCALE[corner] * base_capacitance) / max(capacitance, 1e-12)
            largest = max(largest, error)
            if error > 2e-5:
                failures.append(f"{corner}: {name} has {capacitance:g} pF, nominal {base_capacitance:g} pF")
            if abs(resistance - base_resistance) > 1e-6 * max(base_resistance, 1.0):
                failures.append(f"{corner}: {name} has {resistance:g} ohm, nominal {base_resistance:g} ohm")
    report("parasitics", failures, f"{len(routed)} routed nets, capacitance {RC_SCALE['slow']} and {RC_SCALE['fast']} "
           f"times nominal within {largest:.1e}, resistance nominal")

    # CONSTRAINTS
    timed_ports = {name for name in signal_pins if name not in CONSTANT_PORTS}
    for path, (delays, clocks, problems) in constraints.items():
        failures = list(problems)
        if clocks != CLOCKS:
            failures.append(f"clocks {sorted(clocks)}, not {sorted(CLOCKS)}")
        for name in sorted(timed_ports - {clock for clock in CLOCKS}):
            command = "set_input_delay" if layout["pins"][name]["direction"] == "INPUT" else "set_output_delay"
            if {(command, "-min"), (command, "-max")} - delays.get(name, set()):
                failures.append(f"{name}: no {command} with both -min and -max")
        failures += [f"{name}: delay on a port that is not a timed pin" for name in sorted(set(delays) - timed_ports)]
        report(f"constraints {path.rsplit('/', 1)[-1]}", failures,
               f"{len(delays)} ports with delays as plain numbers, no sourced file, reference pin or library name")

    # PORT TIMING
    # Every port's worst setup and hold slack under the handed constraints, netlist and SPEF must equal the one
    # under the original constraints, whose budgets count from the mean register arrival.
    for name, (original_corner, original), (handed_corner, handed) in port_timing:
        failures = []
        if original_corner != handed_corner:
            failures.append(f"corners {original_corner} and {handed_corner}")
        failures += [f"{port}: only under the original constraints" for port in sorted(set(original) - set(handed))]
        failures += [f"{port}: only under the handed constraints" for port in sorted(set(handed) - set(original))]
        groups = {}
        largest = 0.0
        for port in sorted(set(original) & set(handed)):
            group = groups.setdefault(f"{port_group(port)} {'in' if handed[port][0] == 'input' else 'out'}", [None] * 4)
            for side, check in enumerate(("setup", "hold")):
                before, after = original[port][1][side], handed[port][1][side]
                if (before is None) != (after is None):
                    failures.append(f"{port}: {check} timed under only one of the constraints")
                    continue
                if before is None:
                    continue
                largest = max(largest, abs(after - before))
                if abs(after - before) > PORT_SLACK_TOLERANCE_NS:
                    failures.append(f"{port}: {check} slack {after:.4f} ns, {before:.4f} ns under the original constraints")
                for column, value in ((side, before), (side + 2, after)):
                    if group[column] is None or value < group[column]:
                        group[column] = value
        for prefix in REQUIRED_GROUPS:
            rows = [values for group, values in groups.items() if group.startswith(prefix)]
            if not any(row[0] is not None for row in rows) or not any(row[1] is not None for row in rows):
                failures.append(f"{prefix}* has no timed setup and hold slack")
        report(f"port timing {name}", failures, f"{len(handed)} ports, largest difference from the original "
               f"constraints {largest * 1000:.3f} ps (at most {PORT_SLACK_TOLERANCE_NS * 1000:.0f})")
        print(f"      {'ports':<10} {'setup':>9} {'hold':>9} {'handed setup':>13} {'handed hold':>12}")
        for group, values in sorted(groups.items()):
            print(f"      {group:<10} " + " ".join(f"{'-' if value is None else f'{value:.4f}':>{width}}"
                                               for value, width in zip(values, (9, 9, 13, 12))))

    # VIEW TIMING
    # The Liberty view as one instance under the handed constraints, against flat timing of the handed netlist and
    # SPEF under the same constraints. A view may read a port's slack smaller than flat timing, but not larger by
    # more than the tolerance, and it must time every check that flat timing times.
    for name, (flat_corner, flat), (view_corner, view) in view_timing:
        failures = []
        if flat_corner != view_corner:
            failures.append(f"corners {flat_corner} flat and {view_corner} in the view")
        failures += [f"{port}: only in flat timing" for port in sorted(set(flat) - set(view))]
        failures += [f"{port}: only in the view" for port in sorted(set(view) - set(flat))]
        extremes = {}
        timed = defaultdict(set)
        counts = defaultdict(int)
        optimistic_ports = []
        for port in sorted(set(flat) & set(view)):
            if flat[port][0] != view[port][0]:
                failures.append(f"{port}: {flat[port][0]} flat, {view[port][0]} in the view")
            for side, check in enumerate(("setup", "hold")):
                before, after = flat[port][1][side], view[port][1][side]
                if (before is None) != (after is None):
                    failures.append(f"{port}: {check} timed {'flat only' if after is None else 'in the view only'}")
                    continue
                if before is None:
                    continue
                timed[check].add(port_group(port))
                counts[check] += 1
                optimism = after - before
                low, high = extremes.get(check, ((optimism, port), (optimism, port)))
                extremes[check] = (min(low, (optimism, port)), max(high, (optimism, port)))
                if optimism > VIEW_OPTIMISM_NS:
                    optimistic_ports.append((optimism, f"{port}: {check} slack {after:.4f} ns in the view, "
                                                       f"{before:.4f} ns flat, {optimism * 1000:.1f} ps optimistic"))
        failures += [line for _, line in sorted(optimistic_ports, reverse=True)]
        for prefix in REQUIRED_GROUPS:
            missing = [check for check in ("setup", "hold") if f"{prefix}*" not in timed[check]]
            if missing:
                failures.append(f"{prefix}* has no timed {' or '.join(missing)} slack")
        optimistic = max((high for _, high in extremes.values()), default=None)
        report(f"view timing {name}", failures,
               f"{counts['setup']} setup and {counts['hold']} hold checks, most optimistic "
               + ("-" if optimistic is None else f"{optimistic[0] * 1000:+.1f} ps at {optimistic[1]}")
               + f" (at most +{VIEW_OPTIMISM_NS * 1000:.0f})")
        print(f"      {'check':<7} {'most optimistic':<28} most pessimistic")
        for check, ((low, low_port), (high, high_port)) in sorted(extremes.items(), key=lambda item: item[0] != "setup"):
            print(f"      {check:<7} {high_port:<16} {high * 1000:+7.1f} ps   {low_port:<16} {low * 1000:+7.1f} ps")

    passed = all(results)
    print(f"HANDOFF CHECK {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
