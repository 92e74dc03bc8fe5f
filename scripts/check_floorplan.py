#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys

import numpy

from layout_files import Failure, def_section, lef_macros, placed_component, read_lefs, unescape

# TARGETS
# Placement stands before the clock tree and hold repair, so its utilization may lie up to a fifth below the
# target but never above it. Channels may differ from the plan by one row, as the SRAMs stand on whole rows.
UTILIZATION = 0.53
ASPECT = 1.6
HALO_UM = 10.0
CORRIDOR_UM = 110.0
CHANNEL_UM = {"ing": 70.0, "tsl": 60.0}
CHANNEL_SLACK_UM = 4.0
CHAIN_CLOCKS = ["clk_core"] * 7 + ["clk_fe"]
SPARE_SHARE = (0.02, 0.03)
SPARE_REACH_UM = 100.0
CLAMP_REACH_UM = 20.0
REGION_DENSITY = 0.60
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_WIRE_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
CHIP_LAYERS = {"TopMetal2", "TopVia2"}
UPRIGHT = "N"
MIRRORED = "FS"

# DERIVATIVE D
# Derivative D's outline was fixed at its first placement for the utilization target on the routed layout,
# which the measurement of the final layout holds within half a point. The placed layout stands before the
# clock tree and hold repair, so it takes stepping A's rule. Its SRAMs keep their Metal4 supply stripes
# vertical, as the grid's Metal5 straps run horizontally across them.
TALL_RATIO = 1.25
RATIO_TOLERANCE = 0.001
UTILIZATION_SLACK_D = 0.005
STRIPE_LAYER = "Metal4"
STRIPE_ORIENTS = ("N", "FS", "FN", "S")
CLUSTER_REACH_UM = 60.0
CLUSTER_CELLS = {"sg13g2_sdfrbpq_1": 6, "sg13g2_xor2_1": 6, "sg13g2_mux2_1": 4, "sg13g2_a21o_1": 4,
                 "sg13g2_nand2_1": 6, "sg13g2_inv_1": 4, "sg13g2_buf_2": 1}
TIE = "sg13g2_tielo"
TIE_LOADS = 7
EARLIER_CLUSTERS = ("eco_clamp", "eco_sticky", "eco_limit", "eco_count")


# DEF
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Failure("the DEF has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "scale": scale}

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    if not rows:
        raise Failure("the DEF has no rows")
    design["rows"] = rows

    components = {}
    for entry in def_section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*- (\S+) (\S+)", entry)
        if not match:
            continue
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        components[unescape(match.group(1))] = placed_component(match.group(2), placed, scale)
    design["components"] = components

    pins = {}
    for entry in def_section(text, "PINS").split(";"):
        match = re.match(r"\s*- (\S+) \+ NET (\S+)", entry)
        if not match:
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        pins.setdefault(unescape(match.group(1)), []).append({
            "special": "+ SPECIAL" in entry,
            "x": int(placed.group(1)) / scale if placed else None,
            "y": int(placed.group(2)) / scale if placed else None,
            "layers": layers,
        })
    design["pins"] = pins

    nets = {}
    for entry in def_section(text, "NETS").split(";\n"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            continue
        terms = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])]
        layers = re.findall(r"(?:ROUTED|NEW) (\S+)", entry)
        nets[unescape(match.group(1))] = {"terms": terms, "layers": layers}
    design["nets"] = nets

    special = def_section(text, "SPECIALNETS")
    design["supply_wires"] = re.findall(r"(?:ROUTED|NEW) (\S+) ([1-9]\d*) ", special)
    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+) ", special))
    design["supply_vias"] = set(re.findall(r"\) (\S+)\s*$", special, re.M))

    regions = {}
    if re.search(r"^REGIONS", text, re.M):
        for match in re.finditer(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_section(text, "REGIONS")):
            regions[match.group(1)] = [int(value) / scale for value in match.groups()[1:]]
    design["regions"] = regions
    return design


# SETTINGS
# The make variables of a config.mk and of the files it includes, in make's order, so that a later assignment
# replaces an earlier one. Values stay as written but for a variable set with := to the folder of its own file,
# which becomes that folder. Only include paths are expanded, from the variables assigned before them.
HERE = "$(dir $(abspath $(lastword $(MAKEFILE_LIST))))"


def read_settings(path, settings=None, depth=0):
    settings = {} if settings is None else settings
    if depth > 8:
        raise Failure(f"{path}: includes nest deeper than 8 files")
    with open(path) as handle:
        lines = handle.read().replace("\\\n", " ").splitlines()
    for number, line in enumerate(lines, 1):
        include = re.match(r"\s*include\s+(.*?)\s*$", line)
        if include:
            read_settings(os.path.normpath(expand(include.group(1), settings, path, number)), settings, depth + 1)
            continue
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*([:?+]?)=\s*(.*?)\s*$", line)
        if not match:
            continue
        name, kind, value = match.groups()
        if kind == ":" and value == HERE:
            value = os.path.dirname(os.path.abspath(path)) + "/"
        if kind == "?" and name in settings:
            continue
        if kind == "+" and name in settings:
            value = f"{settings[name]} {value}"
        settings[name] = value
    return settings


def expand(text, settings, path, number):
    def value(match):
        if match.group(1) not in settings:
            raise Failure(f"{path}:{number}: include names {match.group(1)}, which is not set before it")
        return expand(settings[match.group(1)], settings, path, number)

    expanded = re.sub(r"\$\((\w+)\)", value, text)
    if "$" in expanded:
        raise Failure(f"{path}:{number}: cannot read the include path {text}")
    return expanded


# The Metal4 rectangles of each macro's supply pins, as width and height in the macro's own frame.
def supply_stripes(paths):
    stripes = {}
    for path, name, body in lef_macros(paths):
        found = []
        for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
            if not re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                continue
            for layer in re.finditer(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin.group(2), re.S):
                if layer.group(1) != STRIPE_LAYER:
                    continue
                for rect in re.finditer(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", layer.group(2)):
                    x0, y0, x1, y1 = (float(value) for value in rect.groups())
                    found.append((abs(x1 - x0), abs(y1 - y0)))
        stripes[name] = found
    return stripes


# CHECKS
class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        self.failed += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'}  {name:<24} {detail}")


def box_of(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def gap(first, second):
    dx = max(0.0, second[0] - first[2], first[0] - second[2])
    dy = max(0.0, second[1] - first[3], first[1] - second[3])
    return math.hypot(dx, dy)


def check(design, settings, masters, report, eco_clusters=True, plan="a", stripes=None, slot=None):
    components = design["components"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    width, height = die_x1 - die_x0, die_y1 - die_y0
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]))
    row_height = min(m["height"] for m in masters.values() if m["class"] == "CORE")
    core = (core[0], core[1], core[2], core[3] + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    unplaced = [name for name, c in components.items() if c["status"] == "UNPLACED"]
    if unplaced:
        raise Failure(f"{len(unplaced)} components are unplaced, such as {unplaced[0]}")
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    if unknown:
        raise Failure(f"no LEF for {', '.join(unknown)}")

    macros = {name: c for name, c in components.items() if masters[c["master"]]["class"] == "BLOCK"}
    cells = {name: c for name, c in components.items() if masters[c["master"]]["class"] != "BLOCK"
             and not re.match(r"sg13g2_(fill|decap)", c["master"])}

    # UTILIZATION AND OUTLINE
    cell_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in cells.values())
    macro_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in macros.values())
    utilization = (cell_area + macro_area) / core_area
    report.check("utilization setting", abs(float(settings.get("TSR_UTILIZATION", "nan")) - UTILIZATION) < 1e-6,
                 f"TSR_UTILIZATION {settings.get('TSR_UTILIZATION')}, target {UTILIZATION}")
    report.check("utilization placed", UTILIZATION * 0.8 <= utilization <= UTILIZATION + 0.005,
                 f"{100 * utilization:.1f} % of the core before clock tree and hold repair, target {100 * UTILIZATION:.0f} %")
    if plan == "d":
        check_tall_outline(design, settings, report)
    else:
        report.check("aspect", abs(width / height - ASPECT) <= 0.005 * ASPECT,
                     f"die {width:.2f} x {height:.2f} um, {width / height:.3f}:1")
    if plan == "e":
        check_slot(design, slot, report)

    # MACROS
    found = {}
    for name, component in macros.items():
        match = re.match(r"(u_(ing|tsl|frb)_sram(\d))\.u_macro$", name)
        if match:
            found[match.group(1)] = (match.group(2), int(match.group(3)), component, box_of(component, masters))
    expected = [f"u_{kind}_sram{i}" for kind, count in (("ing", 4), ("tsl", 4), ("frb", 2)) for i in range(count)]
    missing = [name for name in expected if name not in found]
    report.check("macros present", not missing and len(macros) == 10,
                 f"{len(macros)} macros" + (f", missing {', '.join(missing)}" if missing else ""))
    faults = []
    for wrapper, (kind, index, component, box) in found.items():
        orient = UPRIGHT if index % 2 == 0 else MIRRORED
        if component["orient"] != orient:
            faults.append(f"{wrapper} {component['orient']} not {orient}")
        if component["status"] != "FIXED":
            faults.append(f"{wrapper} not fixed")
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            faults.append(f"{wrapper} outside the core")
    for kind in ("ing", "tsl"):
        for upper, lower in ((0, 1), (2, 3)):
            a, b = f"u_{kind}_sram{upper}", f"u_{kind}_sram{lower}"
            if a in found and b in found:
                channel = found[a][3][1] - found[b][3][3]
                if abs(channel - CHANNEL_UM[kind]) > CHANNEL_SLACK_UM:
                    faults.append(f"{a}/{b} channel {channel:.1f} um, not {CHANNEL_UM[kind]:.0f}")
    if plan == "d":
        faults += tall_plan_faults(found, core, row_height)
        placed_as = ("pairs face their channels, ingress pairs behind the corridor and timestamp logs on the east "
                     "edge at north and south, frame buffers facing each other between the ingress pairs, all fixed")
    else:
        for wrapper, corner in (("u_frb_sram0", "north-east"), ("u_frb_sram1", "south-east")):
            if wrapper in found:
                box = found[wrapper][3]
                y_edge = core[3] - box[3] if corner == "north-east" else box[1] - core[1]
                if core[2] - box[2] > row_height or y_edge > row_height:
                    faults.append(f"{wrapper} not in the {corner} corner")
        placed_as = "pairs face their channels, frame buffers in the east corners, all fixed"
    report.check("macro orientation", not faults, "; ".join(faults) or placed_as)
    if plan == "d":
        check_stripes(macros, stripes, report)

    # KEEP-OUTS
    boxes = [found[name][3] for name in found]
    intruders = []
    for name, component in cells.items():
        box = box_of(component, masters)
        for macro in boxes:
            if gap(box, macro) < HALO_UM - 1e-3:
                intruders.append(name)
                break
    report.check("keep-outs", not intruders,
                 f"{len(intruders)} cells within {HALO_UM:.0f} um of an SRAM" + (f", such as {intruders[0]}" if intruders else ""))

    # PINS
    sides = {}
    for name, shapes in design["pins"].items():
        for shape in shapes:
            if shape["special"] or shape["x"] is None:
                continue
            distances = {"west": shape["x"] - die_x0, "east": die_x1 - shape["x"],
                         "south": shape["y"] - die_y0, "north": die_y1 - shape["y"]}
            sides[name] = (min(distances, key=distances.get), shape)
    wanted = {}
    for name in design["pins"]:
        if re.match(r"(fe_data|fe_valid$|clk_fe$|rst_fe_n$)", name):
            wanted[name] = "west"
        elif re.match(r"(cmd_|rec_|clk_core$|rst_core_n$|scan_|test_mode$)", name):
            wanted[name] = "east"
        elif name.startswith("cap_in"):
            wanted[name] = "north"
        elif name.startswith("cap_out"):
            wanted[name] = "south"
    wrong = [name for name, side in wanted.items() if name not in sides or sides[name][0] != side]
    unplanned = [name for name in sides if name not in wanted]
    report.check("pin sides", not wrong and not unplanned and len(wanted) == 545,
                 f"{len(wanted)} signal pins" + (f", wrong side: {', '.join(sorted(wrong)[:4])}" if wrong else "")
                 + (f", not in the plan: {', '.join(unplanned[:4])}" if unplanned else ""))
    mouths = []
    if all(f"u_ing_sram{i}" in found for i in range(4)):
        north = (found["u_ing_sram1"][3][3], found["u_ing_sram0"][3][1])
        south = (found["u_ing_sram3"][3][3], found["u_ing_sram2"][3][1])
        for name in wanted:
            if wanted[name] != "west" or name not in sides:
                continue
            y = sides[name][1]["y"]
            bit = re.match(r"fe_data\[(\d+)\]", name)
            channel = south if bit and int(bit.group(1)) >= 64 else north
            if not channel[0] <= y <= channel[1]:
                mouths.append(name)
    report.check("channel mouths", not mouths and len(found) == 10,
                 f"{len(mouths)} front-end pins outside their ingress channel's mouth" + (f", such as {mouths[0]}" if mouths else ""))
    corridor = core[0] + CORRIDOR_UM
    stray = [name for name in wanted if wanted[name] in ("north", "south") and name in sides
             and not core[0] - 1.0 <= sides[name][1]["x"] <= corridor]
    report.check("capture pins", not stray, f"{len(stray)} capture pins outside the corridor")

    # CAPTURE FLOPS
    stages = {"1": [], "2": []}
    for name, component in cells.items():
        match = re.match(r"u_cap\.stage([12])_q\[\d+\]", name)
        if match and masters[component["master"]]["pins"].get("CLK"):
            stages[match.group(1)].append(box_of(component, masters))
    placed_ok = (len(stages["1"]) == 146 and len(stages["2"]) == 146
                 and all(b[2] <= corridor and b[1] >= (core[1] + core[3]) / 2 for b in stages["1"])
                 and all(b[2] <= corridor and b[3] <= (core[1] + core[3]) / 2 for b in stages["2"]))
    report.check("capture flops", placed_ok,
                 f"{len(stages['1'])} first-stage flops north, {len(stages['2'])} second-stage south, in the corridor")

    # ROUTING LAYERS
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    layer_faults = []
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS or SIGNAL_LAYERS.index(low) > SIGNAL_LAYERS.index(high):
        layer_faults.append(f"signal layers {low} to {high}")
    routed = {layer for net in design["nets"].values() for layer in net["layers"]}
    if routed - set(SIGNAL_LAYERS):
        layer_faults.append(f"signal wires on {', '.join(sorted(routed - set(SIGNAL_LAYERS)))}")
    pin_layers = {layer for shapes in design["pins"].values() for shape in shapes if not shape["special"]
                  for layer in shape["layers"]}
    if pin_layers - set(SIGNAL_LAYERS):
        layer_faults.append(f"signal pins on {', '.join(sorted(pin_layers - set(SIGNAL_LAYERS)))}")
    wire_layers = {layer for layer, width in design["supply_wires"]}
    if wire_layers - SUPPLY_WIRE_LAYERS:
        layer_faults.append(f"supply wires on {', '.join(sorted(wire_layers - SUPPLY_WIRE_LAYERS))}")
    supply_pin_layers = {layer for shapes in design["pins"].values() for shape in shapes if shape["special"]
                         for layer in shape["layers"]}
    if supply_pin_layers != {"TopMetal1"}:
        layer_faults.append(f"supply pins on {', '.join(sorted(supply_pin_layers))}")
    chip = (design["supply_layers"] | routed | pin_layers) & CHIP_LAYERS
    chip_vias = {via for via in design["supply_vias"] if re.search(r"TopVia2|topvia2", via)}
    if chip or chip_vias:
        layer_faults.append("shapes on TopMetal2")
    report.check("routing layers", not layer_faults, "; ".join(layer_faults) or
                 f"signals {low} to {high}, supply wires on {', '.join(sorted(wire_layers))}, pins on TopMetal1")

    # SCAN CHAINS
    check_chains(design, masters, report)

    # SPARES
    check_spares(design, masters, cells, cell_area, report, eco_clusters, plan)

    # REGIONS
    densities = []
    for name, (x0, y0, x1, y1) in sorted(design["regions"].items()):
        area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in cells.values()
                   if x0 <= c["x"] < x1 and y0 <= c["y"] < y1)
        densities.append((name, area / ((x1 - x0) * (y1 - y0))))
    report.check("region density", densities and all(d <= REGION_DENSITY for _, d in densities),
                 ", ".join(f"{n} {100 * d:.0f} %" for n, d in densities) or "no regions in the DEF")


# DERIVATIVE D PLAN
# The die must be the settings' outline to the database unit, 1.25 times as tall as it is wide, and TSR_ASPECT
# must give the same ratio as width over height.
def check_tall_outline(design, settings, report):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    width, height = die_x1 - die_x0, die_y1 - die_y0
    planned = (float(settings.get("TSR_DIE_WIDTH", "nan")), float(settings.get("TSR_DIE_HEIGHT", "nan")))
    exact = all(abs(size - wanted) * design["scale"] < 1.0 for size, wanted in zip((width, height), planned))
    report.check("outline", exact, f"die {width:.2f} x {height:.2f} um, TSR_DIE_WIDTH {settings.get('TSR_DIE_WIDTH')} "
                                   f"x TSR_DIE_HEIGHT {settings.get('TSR_DIE_HEIGHT')}")
    aspect = float(settings.get("TSR_ASPECT", "nan"))
    tall = abs(height / width - TALL_RATIO) <= RATIO_TOLERANCE * TALL_RATIO
    matched = abs(aspect - width / height) <= RATIO_TOLERANCE * width / height
    report.check("aspect", tall and matched,
                 f"height {height / width:.4f} times the width, target {TALL_RATIO} within {100 * RATIO_TOLERANCE:.1f} %, "
                 f"TSR_ASPECT {settings.get('TSR_ASPECT')} for width over height {width / height:.4f}")


# SPEED GRADE E SLOT
# Speed grade E drops into stepping A's slot: the same die, rows and signal pin shapes as stepping A's layout.
def check_slot(design, slot, report):
    report.check("slot die", design["die"] == slot["die"],
                 "die " + " ".join(f"{value:.3f}" for value in design["die"]) + " um"
                 + ("" if design["die"] == slot["die"] else ", stepping A's " + " ".join(f"{value:.3f}" for value in slot["die"])))
    rows = sorted(design["rows"])
    report.check("slot rows", rows == sorted(slot["rows"]),
                 f"{len(rows)} rows from {rows[0][1]:.2f} to {rows[-1][1]:.2f} um, stepping A's {len(slot['rows'])}")

    def shapes(pins):
        return {name: sorted((shape["x"], shape["y"], tuple(shape["layers"])) for shape in entries if not shape["special"])
                for name, entries in pins.items()}

    own, wanted = shapes(design["pins"]), shapes(slot["pins"])
    moved = sorted(name for name in set(own) | set(wanted) if own.get(name) != wanted.get(name))
    report.check("slot pins", not moved and len(own) == len(wanted),
                 f"{len(own)} signal pins, {len(moved)} not at stepping A's place" + (f", such as {moved[0]}" if moved else ""))


# Ingress pairs against the north and south core edges one keep-out east of the corridor's, timestamp-log pairs
# against the east edge at north and south, and the frame buffers under the north ingress pair and over the south
# one, each one keep-out from it. Positions may lie one row or site off the plan, as the plan rounds to them.
def tall_plan_faults(found, core, row_height):
    box = {name: entry[3] for name, entry in found.items()}
    behind = core[0] + CORRIDOR_UM + 2.0 * HALO_UM
    faults = []

    def near(distance):
        return -1e-3 <= distance <= row_height

    for name in ("u_ing_sram0", "u_ing_sram1", "u_ing_sram2", "u_ing_sram3", "u_frb_sram0", "u_frb_sram1"):
        if name in box and not near(box[name][0] - behind):
            faults.append(f"{name} at x {box[name][0]:.2f}, not behind the corridor at {behind:.2f}")
    for name in ("u_tsl_sram0", "u_tsl_sram1", "u_tsl_sram2", "u_tsl_sram3"):
        if name in box and not near(core[2] - box[name][2]):
            faults.append(f"{name} not on the east core edge")
    for name in ("u_ing_sram0", "u_tsl_sram0"):
        if name in box and not near(core[3] - box[name][3]):
            faults.append(f"{name} not on the north core edge")
    for name in ("u_ing_sram3", "u_tsl_sram3"):
        if name in box and not near(box[name][1] - core[1]):
            faults.append(f"{name} not on the south core edge")
    if "u_frb_sram0" in box and "u_ing_sram1" in box and \
            not near(box["u_ing_sram1"][1] - box["u_frb_sram0"][3] - 2.0 * HALO_UM):
        faults.append("u_frb_sram0 not under the north ingress pair")
    if "u_frb_sram1" in box and "u_ing_sram2" in box and \
            not near(box["u_frb_sram1"][1] - box["u_ing_sram2"][3] - 2.0 * HALO_UM):
        faults.append("u_frb_sram1 not over the south ingress pair")
    return faults


# An orientation that turns a macro by a quarter makes its vertical stripes horizontal.
def check_stripes(macros, stripes, report):
    faults = []
    orients = {}
    count = 0
    for name, component in sorted(macros.items()):
        orients[component["orient"]] = orients.get(component["orient"], 0) + 1
        shapes = (stripes or {}).get(component["master"], [])
        if not shapes:
            faults.append(f"{component['master']} has no {STRIPE_LAYER} supply stripes in its LEF")
            continue
        turned = component["orient"] in ("E", "W", "FE", "FW")
        vertical = sum(1 for width, height in shapes if (height > width) != turned)
        count += vertical
        if component["orient"] not in STRIPE_ORIENTS or vertical != len(shapes):
            faults.append(f"{name} {component['orient']} has {len(shapes) - vertical} of {len(shapes)} stripes horizontal")
    found = ", ".join(f"{orient} {orients[orient]}" for orient in sorted(orients))
    report.check("SRAM supply stripes", bool(macros) and not faults,
                 "; ".join(faults[:4]) or f"orientations {found}, all {count} {STRIPE_LAYER} supply stripes vertical")


def connectivity(design, masters):
    components = design["components"]
    driver = {}
    net_of = {}
    port_net = {}
    for net_name, net in design["nets"].items():
        for inst, pin in net["terms"]:
            net_of[(inst, pin)] = net_name
            if inst == "PIN":
                port_net[pin] = net_name
                continue
            component = components.get(inst)
            if component is None:
                raise Failure(f"net {net_name} names a missing instance {inst}")
            direction = masters[component["master"]]["pins"].get(pin)
            if direction is None:
                raise Failure(f"{component['master']} has no pin {pin}")
            if direction == "OUTPUT":
                driver[net_name] = (inst, pin)
    return driver, net_of, port_net


def check_chains(design, masters, report):
    components = design["components"]
    driver, net_of, port_net = connectivity(design, masters)
    port_of = {net: port for port, net in port_net.items()}

    # The port or cell output behind a net, through buffers, inverters and clock gates as the pattern allows,
    # and whether an odd number of inverters stands between.
    def source_of(net, through):
        inverted = False
        for _ in range(64):
            if net is None:
                return None
            if net not in driver:
                return ("PIN", port_of[net], inverted) if net in port_of else None
            inst, pin = driver[net]
            master = components[inst]["master"]
            if not re.match(through, master):
                return (inst, pin, inverted)
            inverted ^= master.startswith("sg13g2_inv_")
            net = net_of.get((inst, "CLK" if "CLK" in masters[master]["pins"] else "A"))
        return None

    flops = [name for name, c in components.items() if "SCD" in masters[c["master"]]["pins"]]
    domain = {}
    for name in flops:
        source = source_of(net_of.get((name, "CLK")), r"sg13g2_(buf_|inv_|slgcp_|lgcp_)")
        domain[name] = source[1] if source and source[0] == "PIN" else None
    first_stages = set()
    for name in flops:
        source = driver.get(net_of.get((name, "D")))
        if source is None:
            continue
        foreign = source[0] in domain and domain[source[0]] != domain[name]
        if foreign or re.match(r"sg13g2_tiehi", components[source[0]]["master"]):
            first_stages.add(name)

    chains = []
    faults = []
    in_chain = set()
    inverting = 0
    for index, clock in enumerate(CHAIN_CLOCKS):
        members = []
        source = source_of(port_net.get(f"scan_out[{index}]"), r"sg13g2_(buf|inv)_")
        while source and source[0] != "PIN":
            inst, pin, inverted = source
            inverting += inverted
            if pin != "Q" or inst not in domain:
                faults.append(f"chain {index} passes {inst}/{pin}")
                break
            if inst in in_chain:
                faults.append(f"{inst} is in two chains")
                break
            members.append(inst)
            in_chain.add(inst)
            source = source_of(net_of.get((inst, "SCD")), r"sg13g2_(buf|inv)_")
        if not source or source[:2] != ("PIN", f"scan_in[{index}]"):
            faults.append(f"chain {index} does not start at scan_in[{index}]")
        members.reverse()
        chains.append(members)
        clocks = {domain[m] for m in members}
        if clocks != {clock}:
            faults.append(f"chain {index} on {', '.join(sorted(str(c) for c in clocks))}, not {clock}")
        if members and members[-1] in first_stages:
            faults.append(f"chain {index} ends on the synchronizer stage {members[-1]}")
        enables = {source_of(net_of.get((m, "SCE")), r"sg13g2_(buf|inv)_") for m in members}
        if enables != {("PIN", "scan_en", False)}:
            faults.append(f"chain {index} has scan enables other than scan_en")
    outside = [name for name in flops if name not in in_chain]
    if outside:
        faults.append(f"{len(outside)} scan flops in no chain, such as {outside[0]}")
    report.check("scan chains", not faults, "; ".join(faults[:4]) or
                 f"{len(chains)} chains of {', '.join(str(len(c)) for c in chains)} flops, 0 to 6 on clk_core, 7 on clk_fe,"
                 f" {inverting} links inverted by repair")


def check_spares(design, masters, cells, cell_area, report, eco_clusters=True, plan="a"):
    clusters = "eco_clamp|eco_sticky|eco_limit|eco_count" + ("|eco_loop|eco_record" if plan in ("d", "e") else "")
    groups = {}
    spare_flops = []
    for name, component in cells.items():
        match = re.match(rf"(spare_\d+|{clusters})_", name)
        if match:
            groups.setdefault(match.group(1), []).append(box_of(component, masters) + (component["master"],))
            if "CLK" in masters[component["master"]]["pins"]:
                spare_flops.append(name)
    general = {name: boxes for name, boxes in groups.items() if name.startswith("spare_")}
    # The share of derivative D and speed grade E counts their two clusters with the general groups.
    if plan in ("d", "e"):
        counted = [boxes for name, boxes in groups.items() if name.startswith("spare_") or name in ("eco_loop", "eco_record")]
        area = sum((b[2] - b[0]) * (b[3] - b[1]) for boxes in counted for b in boxes)
        share = area / cell_area if cell_area else 0.0
        report.check("spare share", SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
                     f"{len(general)} groups and {len(counted) - len(general)} clusters, {area:.0f} um2, "
                     f"{100 * share:.2f} % of {cell_area:.0f} um2 of cells")
    else:
        area = sum((b[2] - b[0]) * (b[3] - b[1]) for boxes in general.values() for b in boxes)
        share = area / cell_area if cell_area else 0.0
        report.check("spare share", SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
                     f"{len(general)} groups, {area:.0f} um2, {100 * share:.2f} % of {cell_area:.0f} um2 of cells")

    kinds = {"sg13g2_mux2_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_inv_1", "sg13g2_xor2_1", "sg13g2_a21oi_1"}
    incomplete = [name for name, boxes in general.items()
                  if not kinds <= {b[4] for b in boxes} or not any(re.match(r"sg13g2_sdf", b[4]) for b in boxes)]
    report.check("spare groups", general and not incomplete,
                 f"{len(incomplete)} groups lack a scan flop or one of the six gates" if incomplete else
                 "each has a scan flop and mux2, nand2, nor2, inv, xor2, a21oi")

    cells_of_group = [numpy.array([b[:4] for b in boxes]) for boxes in general.values()]
    worst = 0.0
    worst_at = None
    for x0, y, x1 in design["rows"]:
        xs = numpy.arange(x0, x1 + 1e-6, 5.0)
        nearest = numpy.full(xs.shape, numpy.inf)
        for boxes in cells_of_group:
            dx = numpy.maximum(0.0, numpy.maximum(boxes[:, 0][None, :] - xs[:, None], xs[:, None] - boxes[:, 2][None, :]))
            dy = numpy.maximum(0.0, numpy.maximum(boxes[:, 1] - y, y - boxes[:, 3]))
            nearest = numpy.minimum(nearest, numpy.hypot(dx, dy[None, :]).min(axis=1))
        index = int(nearest.argmax())
        if nearest[index] > worst:
            worst, worst_at = float(nearest[index]), (float(xs[index]), y)
    report.check("spare reach", bool(cells_of_group) and worst <= SPARE_REACH_UM,
                 f"farthest row point {worst:.1f} um from a group" + (f", at {worst_at[0]:.1f} {worst_at[1]:.1f}" if worst_at else ""))

    anchor = [box_of(c, masters) for name, c in cells.items()
              if re.match(r".*u_loop\..*loop_corr\[\d+\]", name) and "SCD" in masters[c["master"]]["pins"]]
    clamp = groups.get("eco_clamp", [])
    sticky = groups.get("eco_sticky", [])
    # Derivative D and speed grade E carry the changes of steppings B and C1 in their RTL and clusters of their own.
    if plan in ("d", "e"):
        earlier = [len(groups.get(name, [])) for name in EARLIER_CLUSTERS]
        report.check("no earlier clusters", not any(earlier) and len(anchor) == 12,
                     f"{earlier[0]} clamp, {earlier[1]} sticky-flag, {earlier[2]} limit and {earlier[3]} count cluster "
                     f"cells, {len(anchor)} loop_corr flops")
        check_spare_clocks(design, masters, spare_flops, report)
        builder = [box_of(c, masters) for name, c in cells.items() if name.startswith("u_rec.u_builder.")]
        check_tall_clusters(groups, {"eco_loop": ("loop_corr", anchor), "eco_record": ("u_rec.u_builder", builder)},
                            len(anchor), masters, report)
        return
    # Stepping C carries the clamp and the flag in its RTL, so it must have neither of stepping B's clusters. It
    # carries stepping C1's two clusters instead.
    if not eco_clusters:
        report.check("no stepping B clusters", not clamp and not sticky and len(anchor) == 12,
                     f"{len(clamp)} clamp and {len(sticky)} sticky-flag cluster cells, {len(anchor)} loop_corr flops")
        check_c1_clusters(groups, anchor, report)
        return
    faults = []
    if len(anchor) != 12 or not clamp:
        faults.append(f"{len(anchor)} loop_corr flops, {len(clamp)} clamp cells")
    else:
        reach = max(min(gap(a, b[:4]) for b in clamp) for a in anchor)
        if reach > CLAMP_REACH_UM:
            faults.append(f"clamp cluster {reach:.1f} um from a loop_corr flop")
        if "sg13g2_buf_2" not in {b[4] for b in clamp}:
            faults.append("no _2 select driver in the clamp cluster")
    if not any(re.match(r"sg13g2_sdf", b[4]) for b in sticky) or len(sticky) < 10:
        faults.append("the sticky-flag cluster lacks its flop or gates")
    report.check("stepping B clusters", not faults, "; ".join(faults) or
                 f"clamp {len(clamp)} cells beside loop_corr, sticky flag {len(sticky)} cells")


def check_c1_clusters(groups, anchor, report):
    limit = groups.get("eco_limit", [])
    count = groups.get("eco_count", [])
    faults = []
    if len(anchor) != 12 or not limit:
        faults.append(f"{len(anchor)} loop_corr flops, {len(limit)} limit cells")
    else:
        reach = max(min(gap(a, b[:4]) for b in limit) for a in anchor)
        if reach > SPARE_REACH_UM:
            faults.append(f"limit cluster {reach:.1f} um from a loop_corr flop")
        if "sg13g2_buf_2" not in {b[4] for b in limit}:
            faults.append("no _2 driver in the limit cluster")
    flops = sum(1 for b in count if re.match(r"sg13g2_sdf", b[4]))
    if flops != 8 or "sg13g2_buf_2" not in {b[4] for b in count}:
        faults.append(f"the count cluster has {flops} of its 8 flops" +
                      ("" if "sg13g2_buf_2" in {b[4] for b in count} else " and no _2 driver"))
    report.check("stepping C1 clusters", not faults, "; ".join(faults) or
                 f"limit cluster {len(limit)} cells within {reach:.1f} um of every loop_corr flop, count cluster "
                 f"{len(count)} cells with {flops} flops, each with a _2 driver")


# Each spare flop's clock is followed back through buffers and inverters to its root, and a clock gate or any
# other cell on the way is a fault.
def check_spare_clocks(design, masters, flops, report):
    components = design["components"]
    driver, net_of, port_net = connectivity(design, masters)
    port_of = {net: port for port, net in port_net.items()}
    faults = []
    leaves = set()
    for flop in sorted(flops):
        net = net_of.get((flop, "CLK"))
        leaves.add(net)
        inverted = False
        fault = "has more than 64 stages of clock tree"
        for _ in range(64):
            if net is None:
                fault = "has no clock"
                break
            if net not in driver:
                port = port_of.get(net)
                fault = (f"is clocked from {port or net}" if port != "clk_core" else
                         "is on an inverted clk_core leaf" if inverted else None)
                break
            inst, _ = driver[net]
            master = components[inst]["master"]
            if re.match(r"sg13g2_(buf|inv)_", master):
                inverted ^= master.startswith("sg13g2_inv_")
                net = net_of.get((inst, "A"))
            else:
                fault = f"is behind the clock gate {inst}" if "GCLK" in masters[master]["pins"] else \
                    f"is clocked by {inst} ({master})"
                break
        if fault:
            faults.append(f"{flop} {fault}")
    report.check("spare clocks", bool(flops) and not faults, "; ".join(faults[:3]) +
                 (f" and {len(faults) - 3} more" if len(faults) > 3 else "") or
                 f"{len(flops)} spare flops on ungated clk_core leaves, {len(leaves)} "
                 f"{'net' if len(leaves) == 1 else 'nets'} in all")


# Each cluster's cells, and one tie for every seven of its flops' data inputs and gate inputs, as the spares
# script ties them. The nearest cell must stand within reach of its anchor's centre.
def check_tall_clusters(groups, anchors, loop_flops, masters, report):
    flops = sum(count for master, count in CLUSTER_CELLS.items() if "CLK" in masters[master]["pins"])
    inputs = flops + sum(count * sum(1 for direction in masters[master]["pins"].values() if direction == "INPUT")
                         for master, count in CLUSTER_CELLS.items() if "CLK" not in masters[master]["pins"])
    wanted = dict(CLUSTER_CELLS, **{TIE: math.ceil(inputs / TIE_LOADS)})
    faults = [] if loop_flops == 12 else [f"{loop_flops} loop_corr flops, not 12"]
    reaches = []
    for cluster, (label, boxes) in anchors.items():
        cells = groups.get(cluster, [])
        made = {}
        for cell in cells:
            made[cell[4]] = made.get(cell[4], 0) + 1
        for master in sorted(set(wanted) | set(made)):
            if made.get(master, 0) != wanted.get(master, 0):
                faults.append(f"{cluster} has {made.get(master, 0)} {master}, not {wanted.get(master, 0)}")
        if not boxes or not cells:
            faults.append(f"{cluster} has no cells" if boxes else f"no cells of {label}")
            continue
        centre = (sum(b[0] + b[2] for b in boxes) / 2.0 / len(boxes), sum(b[1] + b[3] for b in boxes) / 2.0 / len(boxes))
        reach = min(gap(cell[:4], centre + centre) for cell in cells)
        reaches.append(f"{cluster} {len(cells)} cells, nearest {reach:.1f} um from the centre of {label}")
        if reach > CLUSTER_REACH_UM:
            faults.append(f"{cluster} {reach:.1f} um from {label}, over {CLUSTER_REACH_UM:.0f}")
    report.check("derivative D clusters", not faults, "; ".join(faults[:4]) or
                 "; ".join(reaches) + f"; each {flops} scan flops, {sum(CLUSTER_CELLS.values()) - flops} gates "
                 f"and {wanted[TIE]} ties")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the layout settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="the layout flow's config.mk, read with the files it includes")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--no-eco-clusters", action="store_true",
                        help="stepping C, whose RTL holds stepping B's change: no stepping B cluster, and stepping "
                             "C1's two clusters")
    parser.add_argument("--plan", choices=["a", "d", "e"], default="a",
                        help="a, the wide plan of steppings A to C1, d, derivative D's tall plan with its own clusters, "
                             "or e, speed grade E in stepping A's slot with derivative D's spares")
    parser.add_argument("--slot", help="with --plan e: stepping A's placed DEF, whose die, rows and pins E must keep")
    arguments = parser.parse_args()
    if arguments.plan in ("d", "e") and arguments.no_eco_clusters:
        parser.error("this plan has clusters of its own, so --no-eco-clusters does not apply")
    if (arguments.plan == "e") != bool(arguments.slot):
        parser.error("--slot goes with --plan e, and only with it")
    report = Report()
    try:
        masters = read_lefs(arguments.lef)
        design = read_def(arguments.def_file)
        settings = read_settings(arguments.settings)
        stripes = supply_stripes(arguments.lef) if arguments.plan == "d" else None
        slot = read_def(arguments.slot) if arguments.slot else None
        check(design, settings, masters, report, not arguments.no_eco_clusters, arguments.plan, stripes, slot)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"FAIL  {'check could not run':<24} {error}")
        return 1
    print(f"{report.failed} of the checks failed" if report.failed else "all checks passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
