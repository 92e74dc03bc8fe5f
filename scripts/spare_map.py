#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys
import textwrap
import time

from layout_files import Failure, placed_component, read_lefs, report, unescape

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SPARE = re.compile(r"(spare_\d+|eco_clamp|eco_sticky|eco_limit|eco_count|eco_loop|eco_record)_(\w+)$")
TIE_NET = re.compile(r"(spare_\d+|eco_clamp|eco_sticky|eco_limit|eco_count|eco_loop|eco_record)_low\d+$")
GATES = [("mux2", "sg13g2_mux2_1"), ("nand2", "sg13g2_nand2_1"), ("nor2", "sg13g2_nor2_1"),
         ("inv", "sg13g2_inv_1"), ("xor2", "sg13g2_xor2_1"), ("a21oi", "sg13g2_a21oi_1")]
CLUSTERS = {"eco_clamp": "clamp cluster", "eco_sticky": "flag cluster", "eco_limit": "limit cluster",
            "eco_count": "count cluster", "eco_loop": "loop cluster", "eco_record": "record cluster"}
ECO_TABLES = ("clamp_map", "sticky_map")
THROUGH = r"sg13g2_(buf_|inv_|dlygate)"
CHAINS = 8
STEP_UM = 5.0
SHARE_C = (0.02, 0.03)
REACH_C_UM = 100.0
SHARE_C1 = 0.02
SHARE_D = (0.02, 0.03)
REACH_D_UM = 100.0
TIE_LOADS = 7

# Cells of stepping C's two clusters for stepping C1, ties left out
CLUSTERS_C1 = {
    "eco_limit": {"sg13g2_nor2_1": 5, "sg13g2_nand2_1": 6, "sg13g2_a21oi_1": 3, "sg13g2_inv_1": 2,
                  "sg13g2_mux2_1": 2, "sg13g2_and2_1": 2, "sg13g2_buf_2": 1},
    "eco_count": {"sg13g2_sdfrbpq_1": 8, "sg13g2_and2_1": 14, "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 10,
                  "sg13g2_xnor2_1": 8, "sg13g2_a21o_1": 8, "sg13g2_inv_1": 2, "sg13g2_buf_2": 3},
}

# Cells of each of derivative D's clusters, ties left out, and the registers that each stands beside
CLUSTER_D = {"sg13g2_sdfrbpq_1": 6, "sg13g2_xor2_1": 6, "sg13g2_mux2_1": 4, "sg13g2_a21o_1": 4,
             "sg13g2_nand2_1": 6, "sg13g2_inv_1": 4, "sg13g2_buf_2": 1}
ANCHORS_D = {"eco_loop": ("u_trk.u_loop.u_update.loop_corr", r"u_trk\.u_loop\.u_update\.loop_corr\[\d+\]", 12),
             "eco_record": ("u_rec.u_builder", r"u_rec\.u_builder\.", None)}

# Derivative D and speed grade E, which takes D's spares into stepping A's die, and how each map opens
LEVELS = {
    "D": {"name": "derivative D",
          "layout": "is laid out anew on an outline of its own, {width} by {height} um, with general groups at "
                    "places of its own and two clusters for later changes"},
    "E": {"name": "speed grade E",
          "layout": "runs stepping C1's function at 150 MHz and is laid out anew in stepping A's die, {width} by "
                    "{height} um, with the general groups and the two clusters of derivative D"},
}

# Every spare flop has these from stepping A on, so they never mark it as used.
FLOP_SERVICE_PINS = {"CLK", "RESET_B", "SCE", "SCD"}


# DEF
# Only the rows, the components and the nets' connections are read. Wiring lines are skipped unread.
ROW = re.compile(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0")
COMPONENT = re.compile(r"    - (\S+) (\S+) (.*);\s*$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
TERM = re.compile(r"\( (\S+) (\S+) \)")


def read_def(path):
    scale = die = None
    rows = []
    components = {}
    nets = {}
    section = None
    terms = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("DIEAREA ") and scale is not None:
                    corners = [int(value) / scale for value in re.findall(r"-?\d+", line)]
                    die = (corners[2] - corners[0], corners[3] - corners[1]) if len(corners) == 4 else None
                elif line.startswith("ROW "):
                    match = ROW.match(line)
                    if not match or scale is None:
                        raise Failure(f"{path}:{number}: row not understood", "inputs")
                    x, y, count, step = (int(value) for value in match.groups())
                    rows.append((x / scale, y / scale, (x + count * step) / scale))
                elif line.startswith(("COMPONENTS ", "NETS ")):
                    section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                terms = None
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if not match:
                    raise Failure(f"{path}:{number}: component not understood", "inputs")
                placed = PLACEMENT.search(match.group(3))
                components[unescape(match.group(1))] = placed_component(match.group(2), placed, scale)
                continue
            if line.startswith("    - "):
                head = line[6:]
                name, _, head = head.partition(" ")
                terms = nets.setdefault(unescape(name), [])
            elif terms is None or not line.startswith("      ("):
                terms = None
                continue
            else:
                head = line
            connections, plus, _ = head.partition(" + ")
            terms.extend((unescape(inst), pin) for inst, pin in TERM.findall(connections))
            if plus or connections.rstrip().endswith(";"):
                terms = None
    if scale is None or not rows or not components or not nets:
        raise Failure(f"{path} lacks units, rows, components or nets", "inputs")
    return {"rows": rows, "components": components, "nets": nets, "die": die}


class Netlist:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.rows = design["rows"]
        self.die = design["die"]
        self.masters = masters
        self.terms = design["nets"]
        self.net_of = {}
        self.driver = {}
        self.port_net = {}
        unknown = sorted({c["master"] for c in self.components.values() if c["master"] not in masters})
        if unknown:
            raise Failure(f"no LEF for {', '.join(unknown[:3])}", "inputs")
        for net, terms in self.terms.items():
            for inst, pin in terms:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    self.port_net[pin] = net
                    continue
                if inst not in self.components:
                    raise Failure(f"net {net} names a missing instance {inst}", "inputs")
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
        self.port_of = {net: port for port, net in self.port_net.items()}

    def master(self, inst):
        return self.components[inst]["master"]

    def direction(self, inst, pin):
        return self.masters[self.master(inst)]["pins"].get(pin)

    def box(self, inst):
        component = self.components[inst]
        master = self.masters[component["master"]]
        width, height = master["width"], master["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def area(self, inst):
        master = self.masters[self.master(inst)]
        return master["width"] * master["height"]

    # Whether a net reaches scan data inputs alone, through buffers and inverters, antenna diodes left out.
    def feeds_scan_only(self, net, depth=0):
        if depth > 64:
            return False
        for inst, pin in self.terms.get(net, []):
            if inst == "PIN":
                return False
            if self.direction(inst, pin) == "OUTPUT" or self.master(inst) == "sg13g2_antennanp":
                continue
            if pin == "SCD":
                continue
            if re.match(THROUGH, self.master(inst)) and pin == "A":
                out = self.net_of.get((inst, "X")) or self.net_of.get((inst, "Y"))
                if out is None or self.feeds_scan_only(out, depth + 1):
                    continue
            return False
        return True

    # The signal pins that put a spare cell to use, with their nets.
    def used_pins(self, inst):
        pins = self.masters[self.master(inst)]["pins"]
        flop = "CLK" in pins and "SCD" in pins
        found = []
        for pin in pins:
            net = self.net_of.get((inst, pin))
            if net is None or TIE_NET.match(net):
                continue
            if flop and pin in FLOP_SERVICE_PINS:
                continue
            if flop and pin == "Q" and self.feeds_scan_only(net):
                continue
            found.append((pin, net))
        return found

    # Why a flop's clock pin is not on an ungated clk_core leaf, or None when it is. The leaf is followed back
    # through the tree's buffers to its root, and a clock gate or any other cell on the way is a fault.
    def clock_fault(self, inst):
        net = self.net_of.get((inst, "CLK"))
        inverted = False
        for _ in range(64):
            if net is None:
                return "has no clock"
            if net not in self.driver:
                port = self.port_of.get(net)
                if port != "clk_core":
                    return f"is clocked from {port}" if port else f"is clocked from {net}, which nothing drives"
                return "is on an inverted clk_core leaf" if inverted else None
            driver, _ = self.driver[net]
            master = self.master(driver)
            if re.match(r"sg13g2_(buf|inv)_", master):
                inverted ^= master.startswith("sg13g2_inv_")
                net = self.net_of.get((driver, "A"))
            elif "GCLK" in self.masters[master]["pins"]:
                return f"is behind the clock gate {driver}"
            else:
                return f"is clocked by {driver} ({master})"
        return "has more than 64 stages of clock tree"

    # Each flop's chain and position from scan_in, traced from the scan outputs as the chain-length script does.
    def scan_positions(self):
        def source_of(net):
            for _ in range(64):
                if net not in self.driver:
                    if net in self.port_of:
                        return ("PIN", self.port_of[net])
                    raise Failure(f"net {net} has no driver", "scan chains")
                inst, pin = self.driver[net]
                if not re.match(THROUGH, self.master(inst)):
                    return (inst, pin)
                net = self.net_of.get((inst, "A"))
            raise Failure(f"no source within 64 buffers of {net}", "scan chains")

        positions = {}
        for index in range(CHAINS):
            if f"scan_out[{index}]" not in self.port_net:
                raise Failure(f"no net on scan_out[{index}]", "scan chains")
            members = []
            source = source_of(self.port_net[f"scan_out[{index}]"])
            while source[0] != "PIN":
                inst, pin = source
                if pin != "Q" or (inst, "SCD") not in self.net_of or len(members) > len(self.components):
                    raise Failure(f"chain {index} passes {inst}/{pin}", "scan chains")
                members.append(inst)
                source = source_of(self.net_of[(inst, "SCD")])
            if source[1] != f"scan_in[{index}]":
                raise Failure(f"chain {index} starts at {source[1]}", "scan chains")
            members.reverse()
            for position, inst in enumerate(members, 1):
                positions[inst] = (index, position, len(members))
        return positions


# ECO TABLE
ENTRY = re.compile(r'\s*(\S+)\s+"([^"]*)"\s+\[list (.*)\]\s*\\$')


def read_eco_table(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    table = {}
    for name in ECO_TABLES:
        starts = [index for index, line in enumerate(lines) if re.match(rf"set {name} \[list \\$", line)]
        if len(starts) != 1:
            raise Failure(f"{path} sets {name} {len(starts)} times, not once", "ECO table")
        count = 0
        for line in lines[starts[0] + 1:]:
            if line.strip() == "]":
                break
            match = ENTRY.match(line)
            if not match:
                raise Failure(f"{name} line not understood: {line.strip()}", "ECO table")
            inst, function, pins = match.groups()
            words = pins.split()
            if len(words) % 2 or inst in table:
                raise Failure(f"{name} entry of {inst} not understood or repeated", "ECO table")
            table[inst] = {"function": function, "pins": words[0::2]}
            count += 1
        else:
            raise Failure(f"{name} is not closed", "ECO table")
        if not count:
            raise Failure(f"{name} is empty", "ECO table")
    return table


# Stepping C1's ECO builds part of its table in loops, so the table is read from the edit's log, where the ECO
# reports each entry on a line of its own: instance, cell, function, and the pins with their nets.
LOG_ENTRY = re.compile(r"(\S+)\s+(sg13g2_\w+)\s+(.*?)\s+((?:[A-Z][A-Z0-9_]*\s+(?:\{[^}]*\}|[^\s{}]+)\s*)+)$")


def read_eco_log(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split(maxsplit=1)
            if not words or not SPARE.match(words[0]):
                continue
            match = LOG_ENTRY.match(line.rstrip())
            if not match or match.group(1) in table:
                raise Failure(f"{path}:{number}: entry not understood or repeated: {line.strip()}", "ECO table")
            inst, cell, function, pins = match.groups()
            table[inst] = {"function": function, "cell": cell,
                           "pins": re.findall(r"\{[^}]*\}|\S+", pins)[0::2]}
    if not table:
        raise Failure(f"{path} reports no spare cell", "ECO table")
    return table


# Every standard cell but fill and decap counts, as in the layout measurement.
def cell_area_of(netlist):
    return sum(netlist.area(name) for name, component in netlist.components.items()
               if netlist.masters[component["master"]]["class"] != "BLOCK"
               and not re.match(r"sg13g2_(fill|decap)", component["master"]))


# SPARES
def group_key(group):
    return (0, int(group.split("_")[1]), "") if group.startswith("spare_") else (1, 0, group)


def cell_key(inst):
    suffix = SPARE.match(inst).group(2)
    kind = 0 if suffix.startswith("flop") else 2 if suffix.startswith("tie") else 1
    number = re.search(r"(\d+)$", suffix)
    return (kind, int(number.group(1)) if number else 0)


def spares_of(netlist):
    groups = {}
    for inst in netlist.components:
        match = SPARE.match(inst)
        if match and not match.group(2).startswith("flop_"):
            groups.setdefault(match.group(1), []).append(inst)
    for cells in groups.values():
        cells.sort(key=cell_key)
    return dict(sorted(groups.items(), key=lambda item: group_key(item[0])))


def is_tie(inst):
    return SPARE.match(inst).group(2).startswith("tie")


def is_flop(netlist, inst):
    return "SCD" in netlist.masters[netlist.master(inst)]["pins"]


# A tie cell stays useful while its net still ties an input of a free cell.
def free_cells(netlist, groups):
    free = set()
    for cells in groups.values():
        free.update(inst for inst in cells if not is_tie(inst) and not netlist.used_pins(inst))
    for cells in groups.values():
        for inst in cells:
            if is_tie(inst):
                net = netlist.net_of.get((inst, "L_LO"))
                if net and any(load in free for load, _ in netlist.terms[net]):
                    free.add(inst)
    return free


# REACH
# Row points every 5 um on every row at its lower edge, each measured to the nearest edge of a cell, as the
# layout measurement takes the spare reach. Candidates are taken in order of their vertical gap, starting from
# the previous point's nearest one, so that a point stops looking once no nearer candidate can follow.
def gap(box, x, y):
    dx = box[0] - x if box[0] > x else x - box[2] if x > box[2] else 0.0
    dy = box[1] - y if box[1] > y else y - box[3] if y > box[3] else 0.0
    return math.hypot(dx, dy)


def farthest(rows, candidates):
    outlines = []
    for label, boxes in candidates:
        outline = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes),
                   max(b[3] for b in boxes))
        outlines.append((outline, label, boxes))
    worst = (-1.0, None, None, None)
    for x0, y, x1 in rows:
        order = sorted(((max(0.0, outline[1] - y, y - outline[3]), outline, label, boxes)
                        for outline, label, boxes in outlines), key=lambda item: item[0])
        previous = None
        for step in range(int(math.floor((x1 - x0) / STEP_UM + 1e-6)) + 1):
            x = x0 + step * STEP_UM
            best, nearest = math.inf, None
            if previous:
                best, nearest = min(gap(b, x, y) for b in previous[1]), previous
            for dy, outline, label, boxes in order:
                if dy >= best:
                    break
                if gap(outline, x, y) >= best:
                    continue
                distance = min(gap(b, x, y) for b in boxes)
                if distance < best:
                    best, nearest = distance, (label, boxes)
            previous = nearest
            if best > worst[0]:
                worst = (best, x, y, nearest[0])
    return worst


def reach_figures(netlist, groups, free, rows):
    figures = []
    flop_groups = [(group, [netlist.box(inst) for inst in cells]) for group, cells in groups.items()
                   if any(is_flop(netlist, inst) and inst in free for inst in cells)]
    figures.append(("scan flop", "group with a free flop", farthest(rows, flop_groups) if flop_groups else None))
    for kind, master in GATES:
        cells = [(inst, [netlist.box(inst)]) for members in groups.values() for inst in members
                 if inst in free and netlist.master(inst) == master]
        figures.append((kind, f"free {kind}", farthest(rows, cells) if cells else None))
    return figures


# DOCUMENT
def literal(name):
    return f"``{name}``"


def simple_table(headers, rows):
    rows = [[str(cell) for cell in row] + [""] * (len(headers) - len(row)) for row in rows]
    widths = [max(len(cell) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


# Prose is wrapped as the other documents are. The escaped space before a superscript must not end a line.
def wrap(text, bullet=False):
    text = textwrap.fill(text.replace("\\ :sup:", "\\\0:sup:"), width=110, break_long_words=False,
                         break_on_hyphens=False, initial_indent="* " if bullet else "",
                         subsequent_indent="  " if bullet else "")
    return text.replace("\0", " ")


def um(value):
    return f"{value:.2f}"


def group_name(group):
    return CLUSTERS.get(group, group)


def cell_table(netlist, groups, positions, to_run=None, leaf_buffers=False):
    rows = []
    for group, cells in groups.items():
        for inst in cells:
            if is_tie(inst):
                continue
            component = netlist.components[inst]
            row = [literal(inst), netlist.master(inst), group_name(group), um(component["x"]), um(component["y"])]
            if is_flop(netlist, inst):
                chain, position, length = positions[inst]
                leaf = netlist.net_of.get((inst, "CLK"), "none")
                row += [leaf] + ([leaf_driver(netlist, leaf)] if leaf_buffers else [])
                row += [chain, f"{position} of {length}"]
                row += [to_run[inst]] if to_run else []
            rows.append(row)
        ties = [inst for inst in cells if is_tie(inst)]
        if ties:
            first = netlist.components[ties[0]]
            rows.append([literal(f"{group}_tie*"), f"{len(ties)} x sg13g2_tielo", group_name(group),
                         um(first["x"]), um(first["y"])])
    headers = ["Instance", "Cell", "Group", "x", "y", "Clock leaf"] + (["Leaf buffer"] if leaf_buffers else [])
    return simple_table(headers + ["Chain", "Position"] + (["To run"] if to_run else []), rows)


def leaf_driver(netlist, leaf):
    if leaf in netlist.driver:
        return literal(netlist.driver[leaf][0])
    return f"port {netlist.port_of[leaf]}" if leaf in netlist.port_of else "none"


def area_of(netlist, cells):
    return sum(netlist.area(inst) for inst in cells)


# Area and share of the cell area, as two table columns
def area_columns(netlist, cells, cell_area):
    area = area_of(netlist, cells)
    return [f"{area:,.0f}", f"{100 * area / cell_area:.2f}"]


def share_rows(netlist, groups, cell_area):
    def row(title, where, cells):
        return [title, where, f"{len(cells):,}"] + area_columns(netlist, cells, cell_area)

    general = [group for group in groups if group.startswith("spare_")]
    rows = [row("general groups", f"{len(general)} groups", [inst for group in general for inst in groups[group]])]
    rows += [row(CLUSTERS[group], literal(group + "_*"), groups[group]) for group in groups if group in CLUSTERS]
    return rows + [row("all spares", "", [inst for cells in groups.values() for inst in cells])]


def used_table(netlist, used, table):
    rows = []
    for inst in sorted(used, key=lambda name: (group_key(SPARE.match(name).group(1)), cell_key(name))):
        pins = sorted((pin for pin, _ in used[inst]), key=lambda pin: (netlist.direction(inst, pin) == "OUTPUT", pin))
        rows.append([literal(inst), netlist.master(inst), group_name(SPARE.match(inst).group(1)),
                     table[inst]["function"], " ".join(pins)])
    return simple_table(["Instance", "Cell", "Group", "Function", "Pins wired"], rows)


# Columns of (title, figures), the last of which names its nearest free spare
def reach_table(*columns, nearest=None):
    rows = []
    for kinds in zip(*(figures for _, figures in columns)):
        row = [kinds[0][0]]
        for _, _, figure in kinds:
            row += [f"{figure[0]:.1f}", f"{um(figure[1])}, {um(figure[2])}"] if figure else ["none free", ""]
        last = kinds[-1][2]
        rows.append(row + [literal(last[3]) if last else ""])
    headers = ["Free spare"]
    for title, _ in columns:
        headers += [f"{title} (um)", f"{title} at (x, y)"]
    return simple_table(headers + [nearest or f"Nearest in {columns[-1][0]}"], rows)


def left_table(netlist, groups, free, touched):
    rows = []
    for group in touched:
        cells = [inst for inst in groups[group] if inst in free and not is_tie(inst)]
        kinds = {}
        for inst in cells:
            kinds.setdefault(netlist.master(inst), []).append(SPARE.match(inst).group(2))
        ties = sum(1 for inst in groups[group] if inst in free and is_tie(inst))
        names = ", ".join(f"{master} ({' '.join(numbers)})" for master, numbers in sorted(kinds.items()))
        rows.append([group_name(group), len(cells), ties, names or "none"])
    return simple_table(["Group", "Cells left", "Ties left", "Cells (instance numbers)"], rows)


# Area and share of each kind of spare cell
def kind_table(netlist, spares, cell_area):
    rows = []
    order = ["sg13g2_sdfrbpq_1"] + [master for _, master in GATES] + ["sg13g2_tielo"]
    present = {netlist.master(inst) for inst in spares}
    for master in [name for name in order if name in present] + sorted(present - set(order)):
        cells = [inst for inst in spares if netlist.master(inst) == master]
        rows.append([master, f"{len(cells):,}"] + area_columns(netlist, cells, cell_area))
    rows.append(["all spares", f"{len(spares):,}"] + area_columns(netlist, spares, cell_area))
    return simple_table(["Cell", "Cells", "Area (um\\ :sup:`2`)", "Share (%)"], rows)


def stepping_c_sections(c, figures_a):
    netlist, groups = c["netlist"], c["groups"]
    spares = [inst for cells in groups.values() for inst in cells]
    general = [group for group in groups if group.startswith("spare_")]
    gates = sum(1 for inst in spares if not is_tie(inst))
    flops = [inst for inst in spares if is_flop(netlist, inst)]
    used = sum(1 for inst in spares if not is_tie(inst) and inst not in c["free"])

    lines = ["Area and reach", "--------------", ""]
    text = (f"Stepping C carries {len(general)} general groups and the limit and count clusters that stepping C1 "
            f"wires up, {gates:,} spare cells besides their ties. ")
    text += (f"All {len(general)} general groups" if c["in_place"] == len(general) else
             f"{c['in_place']} of the {len(general)} general groups")
    text += " stand where stepping A has them, cell for cell. "
    text += ("The limit cluster is placed beside the loop unit's correction register "
             f"({literal('u_trk.u_loop.u_update.loop_corr')}) and the count cluster beside the record builder "
             f"({literal('u_rec.u_builder')}). ")
    text += (f"{used} of the spare cells are used" if used else "None of the spare cells is used") + \
        " before the log-write ECO."
    lines += [wrap(text), ""]

    lines += [wrap(f"The spare cells take {area_of(netlist, spares):,.0f} um\\ :sup:`2` of the {c['cell_area']:,.0f} "
                   "um\\ :sup:`2` of cell area, counted as for stepping A, with the clusters included."), ""]
    lines += simple_table(["Spares", "Where", "Cells", "Area (um\\ :sup:`2`)", "Share (%)"],
                          share_rows(netlist, groups, c["cell_area"]))
    lines += kind_table(netlist, spares, c["cell_area"])

    lines += [wrap("Reach is measured on stepping C's own rows as it is for stepping A, and the clusters count as "
                   "stepping A's do. The column of the frozen design repeats its figures from the map of steppings A "
                   "and B. The last column names the free spare nearest to stepping C's farthest point."), ""]
    rows = []
    for (kind, _, a), (_, _, figure) in zip(figures_a, c["figures"]):
        row = [kind, f"{a[0]:.1f}" if a else "none free"]
        if figure:
            row += [f"{figure[0]:.1f}", f"{um(figure[1])}, {um(figure[2])}", literal(figure[3])]
        rows.append(row if figure else row + ["none free"])
    lines += simple_table(["Free spare", "Frozen (um)", "C (um)", "C at (x, y)", "Nearest in C"], rows)

    # LOG-WRITE ECO
    log = c["log"]
    left = [inst for inst in spares if inst in log["free"]]
    lines += ["Log-write ECO", "-------------", ""]
    lines += [wrap(
        f"The log-write ECO adds {literal('frame_ref_valid')} to the loop's log write, as in stepping A. In stepping C "
        f"it uses {cells_of(log['used'], general)}. The script writes nothing when a cell differs in type or place "
        "from the layout of stepping C's own flow, or when the spares in use differ from those that the ECO's log "
        "names. The functions are those of the ECO's log, and the pins listed are those on nets other than spare "
        "ties."), ""]
    lines += used_table(log["netlist"], log["used"], log["table"])

    lines += [wrap(f"The spare cells left after the log-write ECO take {area_of(netlist, left):,.0f} um\\ :sup:`2`, "
                   "counted as above. A tie cell counts as left while its net still ties an input of a free cell."), ""]
    rows = [["all spares", f"{len(spares):,} cells"] + area_columns(netlist, spares, c["cell_area"]),
            ["used", f"{len(log['used']):,} cells"] + area_columns(netlist, log["used"], c["cell_area"]),
            ["left", f"{len(left):,} cells"] + area_columns(netlist, left, c["cell_area"])]
    lines += simple_table(["Spares", "Where", "Area (um\\ :sup:`2`)", "Share (%)"], rows)

    lines += [wrap("Reach is measured as above, on the free spares alone. The last column names the free spare "
                   "nearest to the farthest point after the ECO."), ""]
    lines += reach_table(("Before ECO", c["figures"]), ("After ECO", log["figures"]), nearest="Nearest after ECO")

    lines += ["Groups and cells", "----------------", ""]
    leaves = c["leaves"]
    lines += [wrap(
        f"Every spare flop is on an ungated {literal('clk_core')} leaf, a net of the {literal('clk_core')} tree "
        f"that passes no clock gate. The {len(flops)} spare flops hang on {len(leaves)} leaves, at most "
        f"{max(leaves.values())} to a leaf. A change that uses one leaves its clock, reset and scan pins as they "
        "are and connects its D and Q, which the last column repeats for each flop. The table is otherwise laid "
        "out as stepping A's."), ""]
    lines += cell_table(netlist, groups, c["positions"], c["to_run"])
    return lines


def write_document(path, path_c, netlist, groups, positions, table, used, free, figures_a, figures_b, cell_area,
                   log_a, stepping_c=None):
    spares = [inst for cells in groups.values() for inst in cells]
    general = [group for group in groups if group.startswith("spare_")]
    gates = sum(1 for inst in spares if not is_tie(inst))
    flops = sum(1 for inst in spares if is_flop(netlist, inst))

    lines = [".. Generated by scripts/spare_map.py from the final DEFs of the frozen design and both steppings. "
             "Do not edit.", "", "Spare cells", "===========", ""]
    lines += [wrap(
        f"Stepping A carries {len(general)} general spare groups spread over the core, and the clamp and flag "
        f"clusters that stepping B's ECO wires up, {gates:,} spare cells besides their ties. Stepping A's layout "
        "is the frozen design's with the log-write ECO, and stepping B's ECO starts from it. This map is kept so "
        "that a later metal-only change can pick its cells by place, clock leaf and scan position. It is read "
        "from the final layouts of the frozen design and of both steppings. Its script refuses to write it when a "
        "cell is in one layout and not another, when a cell moved between the frozen design and stepping A or a "
        "spare cell between the frozen design and stepping B, or when the cells that a stepping uses differ from "
        "those that the ECO table and the log-write ECO's log name."), ""]
    lines += [wrap(item, bullet=True) for item in [
        "A cell counts as used when one of its signal pins is on a net other than a spare tie net. "
        "The clock, reset, scan enable and scan data pins of a spare flop do not count, and neither does its "
        "output while it drives scan data inputs alone.",
        "Tie cells are summarized per group. A tie cell counts as left while its net still ties an input of a "
        "free cell.",
        "Locations are the lower-left corners of the cells, in um. Scan chains are numbered as the scan ports, "
        f"and position 1 is the flop next to {literal('scan_in')}.",
        "Cell area is that of all standard cells except fill and decap, buffers included, as the layout "
        "measurement counts it.",
    ]] + [""]

    # AREA AND REACH
    left_a = [inst for inst in spares if inst in log_a["free"]]
    left = [inst for inst in spares if inst in free]
    lines += ["Area and reach", "--------------", ""]
    lines += [wrap(f"The spare cells take {area_of(netlist, spares):,.0f} um\\ :sup:`2` of the {cell_area:,.0f} "
                   f"um\\ :sup:`2` of cell area. Of these, {area_of(netlist, left_a):,.0f} um\\ :sup:`2` are left "
                   f"free in stepping A after the log-write ECO and {area_of(netlist, left):,.0f} um\\ :sup:`2` in "
                   "stepping B."), ""]
    general_cells = [inst for group in general for inst in groups[group]]
    rows = [["general groups", "A", f"{len(general)} groups"] + area_columns(netlist, general_cells, cell_area)]
    for group, title in CLUSTERS.items():
        if group in groups:
            rows.append([title, "A", literal(group + "_*")] + area_columns(netlist, groups[group], cell_area))
    rows.append(["all spares", "A", f"{len(spares):,} cells"] + area_columns(netlist, spares, cell_area))
    rows.append(["used", "A", f"{len(log_a['used']):,} cells"] + area_columns(netlist, log_a["used"], cell_area))
    rows.append(["left", "A", f"{len(left_a):,} cells"] + area_columns(netlist, left_a, cell_area))
    rows.append(["used", "B", f"{len(used):,} cells"] + area_columns(netlist, used, cell_area))
    rows.append(["left", "B", f"{len(left):,} cells"] + area_columns(netlist, left, cell_area))
    lines += simple_table(["Spares", "Stepping", "Where", "Area (um\\ :sup:`2`)", "Share (%)"], rows)

    lines += [wrap(
        "The reach of each kind of free spare is the farthest row point from it. Row points are sampled every "
        "5 um along each row and measured to the nearest edge of a cell, as the specification's spare reach is, and "
        "a scan flop is reached through the cells of its group. In the frozen design every spare is free, and "
        "stepping A's column is taken after the log-write ECO. The last column names the free spare nearest to "
        "stepping B's farthest point."), ""]
    lines += reach_table(("Frozen", figures_a), ("A", log_a["figures"]), ("B", figures_b))

    # LOG-WRITE ECO
    lines += ["Log-write ECO", "-------------", ""]
    lines += [wrap(
        f"The log-write ECO adds {literal('frame_ref_valid')} to the loop's log write. In stepping A it uses "
        f"{cells_of(log_a['used'], general)}, and stepping B keeps them. The functions are those of the ECO's log, "
        "and the pins listed are those on nets other than spare ties."), ""]
    lines += used_table(log_a["netlist"], log_a["used"], log_a["table"])

    # STEPPING B
    lines += ["Stepping B", "----------", ""]
    in_clusters = {group: sum(1 for inst in used if inst.startswith(group + "_")) for group in CLUSTERS}
    used_general = [inst for inst in used if SPARE.match(inst).group(1) in general]
    text = (f"Stepping B uses {len(used)} spare cells, {in_clusters['eco_clamp']} of the clamp cluster and "
            f"{in_clusters['eco_sticky']} of the flag cluster")
    text += f", and {len(used_general)} of {groups_named(used_general, general)}." if used_general else \
        ", and no general spare."
    lines += [wrap(text + " The functions are those of the ECO table and of the log-write ECO's log, and the pins "
                   "listed are those on nets other than spare ties."), ""]
    lines += used_table(netlist, used, table)

    whole = [group for group in general if all(inst in free for inst in groups[group])]
    text = f"All {len(general)} general groups" if len(whole) == len(general) else \
        f"{len(whole)} of the {len(general)} general groups"
    lines += [wrap(text + " are left whole. What is left of the other groups follows."), ""]
    lines += left_table(netlist, groups, free, [group for group in groups if group not in whole])

    # STEPPING A
    lines += ["Spare cells of stepping A", "-------------------------", ""]
    lines += [wrap(f"Each group lists its scan flop first, and its tie cells share one line at the place of the "
                   f"first. All {flops} spare flops are on {literal('clk_core')} leaves."), ""]
    lines += cell_table(netlist, groups, positions)

    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")

    # Stepping C's map is a document of its own, so that the released map of steppings A and B stays as it is.
    if stepping_c:
        lines = [".. Generated by scripts/spare_map.py from the final DEFs of the frozen design and stepping C. "
                 "Do not edit.", "",
                 "Spare cells of stepping C", "=========================", ""]
        lines += [wrap(
            "Stepping C is laid out anew with general groups of its own and two clusters for stepping C1. Its spare "
            f"cells must take {100 * SHARE_C[0]:.0f} to {100 * SHARE_C[1]:.0f}% of its cell area, every general "
            "group must hold a scan flop and the six gates, each cluster its own cells, every spare flop must be on "
            f"an ungated {literal('clk_core')} leaf, and no row point may lie farther than {REACH_C_UM:.0f} um from "
            "a group with a free scan flop. The script writes nothing when one of these fails. Places, clock leaves "
            "and scan positions are given as in the map of steppings A and B."), ""]
        lines += [wrap(
            "Stepping C's final layout is that of its own flow with the log-write ECO. Stepping C1's ECO starts "
            "from the layout of stepping C's own flow, before the log-write ECO, and this map is read from that "
            "layout except for its section on the log-write ECO."), ""]
        lines += stepping_c_sections(stepping_c, figures_a)
        with open(path_c, "w") as handle:
            handle.write("\n".join(lines).rstrip() + "\n")


# The groups of some cells, as in "the general group spare_119"
def groups_named(cells, general):
    groups = sorted({SPARE.match(inst).group(1) for inst in cells}, key=group_key)
    names = [literal(group) if group in general else group_name(group) for group in groups]
    where = names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]
    kind = "general group" if all(group in general for group in groups) else "group"
    return f"the {kind}{'s' if len(groups) > 1 else ''} {where}"


def cells_of(cells, general):
    return f"{len(cells)} cell{'s' if len(cells) != 1 else ''} of {groups_named(cells, general)}"


def write_c1_document(path, c, c1, table):
    netlist, groups, free = c1["netlist"], c1["groups"], c1["free"]
    spares = [inst for cells in groups.values() for inst in cells]
    used = c1["used"]
    left = [inst for inst in spares if inst in free]

    lines = [".. Generated by scripts/spare_map.py from the final DEFs of steppings C and C1. Do not edit.", "",
             "Spare cells of stepping C1", "==========================", ""]
    by_group = {}
    for inst in used:
        by_group.setdefault(SPARE.match(inst).group(1), []).append(inst)
    parts = [f"{len(by_group.pop(group))} of the {CLUSTERS[group]}" for group in CLUSTERS_C1 if group in by_group]
    if by_group:
        count = sum(len(cells) for cells in by_group.values())
        group_count = len(by_group)
        parts += [f"{count} from {group_count} general group{'s' if group_count > 1 else ''}"]
    listed = ", ".join(parts[:-1]) + " and " + parts[-1] if len(parts) > 1 else parts[0]
    lines += [wrap(
        "Stepping C1 adds the clamp count to stepping C by a metal-only change on the final layout of stepping C's own "
        f"flow. It uses {len(used)} spare cells, {listed}. This map is read from that layout, stepping C1's final layout "
        "and the ECO's table, as the log of the edit reports it. Its script writes nothing when a "
        "cell is in one layout and not the other, when a spare cell moved, when the cells that stepping C1 uses "
        f"differ from those that the table names, when a spare flop is not on an ungated {literal('clk_core')} "
        "leaf, or when a used flop changed its clock leaf or scan position. The spares left must take at least "
        f"{100 * SHARE_C1:.0f}% of the cell area, with no row point farther than {REACH_C_UM:.0f} um from a group "
        "with a free scan flop."), ""]

    # CELLS USED
    lines += ["Cells used", "----------", ""]
    lines += [wrap("The functions are those of the ECO's table, and the pins listed are those on nets other than "
                   "spare ties. A flop's clock, reset and scan pins are never listed."), ""]
    lines += used_table(netlist, used, table)

    flops = [inst for inst in sorted(used, key=cell_key) if is_flop(netlist, inst)]
    if flops:
        lines += [wrap(f"The {len(flops)} flops that stepping C1 uses keep the ungated {literal('clk_core')} leaves "
                       "and the scan positions that stepping C gave them."), ""]
        rows = []
        for inst in flops:
            chain, position, length = c1["positions"][inst]
            rows.append([literal(inst), netlist.net_of[(inst, "CLK")], chain, f"{position} of {length}"])
        lines += simple_table(["Instance", "Clock leaf", "Chain", "Position"], rows)

    # SPARES LEFT
    lines += ["Spares left", "-----------", ""]
    lines += [wrap(f"The spare cells left after stepping C1 take {area_of(netlist, left):,.0f} um\\ :sup:`2` of the "
                   f"{c1['cell_area']:,.0f} um\\ :sup:`2` of cell area, counted as for stepping C. A tie cell counts "
                   "as left while its net still ties an input of a free cell."), ""]
    rows = [["all spares", "C", f"{len(spares):,} cells"] + area_columns(netlist, spares, c1["cell_area"]),
            ["used", "C1", f"{len(used):,} cells"] + area_columns(netlist, used, c1["cell_area"]),
            ["left", "C1", f"{len(left):,} cells"] + area_columns(netlist, left, c1["cell_area"])]
    lines += simple_table(["Spares", "Stepping", "Where", "Area (um\\ :sup:`2`)", "Share (%)"], rows)

    lines += [wrap("Reach is measured as in the map of stepping C, on the free spares alone. The last column names "
                   "the free spare nearest to stepping C1's farthest point."), ""]
    lines += reach_table(("C", c["figures"]), ("C1", c1["figures"]))

    touched = [group for group in groups if not all(inst in free for inst in groups[group])]
    lines += [wrap(f"Stepping C1 leaves {len(groups) - len(touched)} of the {len(groups)} groups whole. What is "
                   "left of the others follows."), ""]
    lines += left_table(netlist, groups, free, touched)

    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")


def write_own_map(path, d):
    netlist, groups, free = d["netlist"], d["groups"], d["free"]
    spares = [inst for cells in groups.values() for inst in cells]
    general = [group for group in groups if group.startswith("spare_")]
    gates = sum(1 for inst in spares if not is_tie(inst))
    flops = [inst for inst in spares if is_flop(netlist, inst)]
    used = sum(1 for inst in spares if not is_tie(inst) and inst not in free)
    cluster_flops = CLUSTER_D["sg13g2_sdfrbpq_1"]
    width, height = netlist.die
    level = d["level"]
    name = LEVELS[level]["name"]
    opening = name[0].upper() + name[1:]
    title = f"Spare cells of {name}"
    layout = LEVELS[level]["layout"].format(width=f"{width:,.2f}", height=f"{height:,.2f}")

    lines = [f".. Generated by scripts/spare_map.py from the final DEF of {name}. Do not edit.", "",
             title, "=" * len(title), ""]
    lines += [wrap(
        f"{opening} {layout}. Its spare cells must take "
        f"{100 * SHARE_D[0]:.0f} to {100 * SHARE_D[1]:.0f}% of its cell area, every general group must hold a scan "
        "flop, the six gates and their ties, and each cluster its own cells. Each cluster must stand within "
        f"{REACH_D_UM:.0f} um of its anchor register's centre, every spare flop must be on an ungated {literal('clk_core')} "
        f"leaf and in a scan chain, and no row point may lie farther than {REACH_D_UM:.0f} um from a general group "
        "with a free scan flop. The script writes nothing when one of these fails. Places, clock leaves and scan "
        "positions are given as in the map of steppings A and B."), ""]

    # AREA AND REACH
    lines += ["Area and reach", "--------------", ""]
    text = (f"{opening} carries {len(general)} general groups and the loop and record clusters, {gates:,} spare "
            "cells besides their ties. The loop cluster is placed beside the loop unit's correction register "
            f"({literal('u_trk.u_loop.u_update.loop_corr')}) and the record cluster beside the record builder "
            f"({literal('u_rec.u_builder')}). Each cluster has {cluster_flops} scan flops and "
            f"{sum(CLUSTER_D.values()) - cluster_flops} gates, enough for a small counter or a few flags and their "
            "qualification. ")
    text += "None of the spare cells is used." if not used else f"{used} of the spare cells are used."
    lines += [wrap(text), ""]

    lines += [wrap(f"The spare cells take {area_of(netlist, spares):,.0f} um\\ :sup:`2` of the "
                   f"{d['cell_area']:,.0f} um\\ :sup:`2` of cell area, counted as in the other maps, with the "
                   "clusters included."), ""]
    lines += simple_table(["Spares", "Where", "Cells", "Area (um\\ :sup:`2`)", "Share (%)"],
                          share_rows(netlist, groups, d["cell_area"]))
    lines += kind_table(netlist, spares, d["cell_area"])

    lines += [wrap(f"Reach is measured on {name}'s own rows as in the other maps, from the general groups "
                   "alone, since the rule counts only those. The last column names the free spare nearest to the "
                   "farthest point."), ""]
    rows = []
    for kind, _, figure in d["figures"]:
        rows.append([kind, f"{figure[0]:.1f}", f"{um(figure[1])}, {um(figure[2])}", literal(figure[3])]
                    if figure else [kind, "none free"])
    lines += simple_table(["Free spare", f"{level} (um)", f"{level} at (x, y)", f"Nearest in {level}"], rows)

    lines += [wrap("A cluster's distance is taken from the centre of its anchor register, the mean of its flops' "
                   "centres, to the nearest edge of the cluster's nearest cell."), ""]
    rows = []
    for group, figure in d["distances"].items():
        centre = figure["centre"]
        rows.append([group_name(group), literal(figure["anchor"]), figure["registers"],
                     f"{um(centre[0])}, {um(centre[1])}", literal(figure["nearest"]), f"{figure['distance']:.1f}"])
    lines += simple_table(["Cluster", "Anchor", "Flops", "Centre (x, y)", "Nearest cell", "Distance (um)"], rows)

    # GROUPS AND CELLS
    leaves = d["leaves"]
    lines += ["Groups and cells", "----------------", ""]
    lines += [wrap(
        f"Every spare flop is on an ungated {literal('clk_core')} leaf, a net of the {literal('clk_core')} tree "
        f"that passes no clock gate, and the leaf buffer is the cell that drives that net. The {len(flops)} spare "
        f"flops hang on {len(leaves)} leaves, at most {max(leaves.values())} to a leaf. A change that uses one "
        "leaves its clock, reset and scan pins as they are and connects its D and Q, which the last column repeats "
        "for each flop. Each group lists its scan flops first, and its tie cells share one line at the place of "
        "the first. Locations are the lower-left corners of the cells, in um, and position 1 is the flop next to "
        f"{literal('scan_in')}."), ""]
    lines += cell_table(netlist, groups, d["positions"], d["to_run"], leaf_buffers=True)

    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")


# SHARED CHECKS
def same_cell_faults(cells_a, cells_b, first, second):
    only_a = sorted(set(cells_a) - set(cells_b))
    only_b = sorted(set(cells_b) - set(cells_a))
    retyped = sorted(name for name in set(cells_a) & set(cells_b)
                     if cells_a[name]["master"] != cells_b[name]["master"])
    faults = [f"{len(only_a)} only in stepping {first}, such as {only_a[0]}"] if only_a else []
    faults += [f"{len(only_b)} only in stepping {second}, such as {only_b[0]}"] if only_b else []
    faults += [f"{len(retyped)} of another type in stepping {second}, such as {retyped[0]}"] if retyped else []
    return faults


def moved_spares(spares, cells_a, cells_b, first, second):
    moved = []
    for inst in spares:
        if inst not in cells_b:
            continue
        place_a = tuple(cells_a[inst][key] for key in ("x", "y", "orient"))
        place_b = tuple(cells_b[inst][key] for key in ("x", "y", "orient"))
        if place_a != place_b:
            moved.append(f"{inst} at {um(place_a[0])} {um(place_a[1])} {place_a[2]} in stepping {first}, "
                         f"{um(place_b[0])} {um(place_b[1])} {place_b[2]} in stepping {second}")
    return moved


def table_faults(table, spares, used, first, second):
    unknown = sorted(inst for inst in table if inst not in set(spares))
    idle = sorted(inst for inst in table if inst not in used and inst not in unknown)
    extra = sorted(inst for inst in used if inst not in table)
    tied = sorted(f"{inst}/{pin}" for inst in table if inst in used for pin in table[inst]["pins"]
                  if pin not in dict(used[inst]))
    faults = [f"{', '.join(unknown[:3])} not a spare cell of stepping {first}"] if unknown else []
    faults += [f"{', '.join(idle[:3])} named but unused in stepping {second}"] if idle else []
    faults += [f"{', '.join(extra[:3])} used in stepping {second} but not named"] if extra else []
    faults += [f"{', '.join(tied[:3])} named but still tied or open in stepping {second}"] if tied else []
    return faults


def clock_faults(netlist, flops):
    faults = [f"{inst} {fault}" for inst in flops for fault in [netlist.clock_fault(inst)] if fault]
    leaves = {}
    for inst in flops:
        leaf = netlist.net_of.get((inst, "CLK"))
        leaves[leaf] = leaves.get(leaf, 0) + 1
    return faults, leaves


def chain_place(found):
    return f"at {found[1]} of chain {found[0]}" if found else "in no chain"


def listed(faults):
    return "; ".join(faults[:3]) + (f" and {len(faults) - 3} more" if len(faults) > 3 else "")


# The reach of the groups with a free scan flop, the first of the reach figures
def report_reach(check, figures, limit=REACH_C_UM):
    reach = figures[0][2]
    return report(check, reach is not None and reach[0] <= limit,
                  f"farthest row point {reach[0]:.1f} um from a group with a free scan flop, at {um(reach[1])} "
                  f"{um(reach[2])}, required {limit:.0f} um at most" if reach else
                  "no group with a free scan flop")


# LOG-WRITE ECO
# The log-write ECO only reconnects cells, so every cell keeps its type and place, and the spares in use are
# those that the ECO's log names, each with all of its named pins off the ties.
def check_log_write(before, after, spares, table, stepping):
    earlier = f"{stepping} before the log-write ECO"
    faults = same_cell_faults(before.components, after.components, earlier, stepping)
    faults += moved_spares(list(before.components), before.components, after.components, earlier, stepping)
    passed = report(f"same cells in {stepping}", not faults, listed(faults) or
                    f"{len(after.components)} cells, each of the same type and at the same place as before the ECO")

    used = {inst: after.used_pins(inst) for inst in spares if not is_tie(inst)}
    used = {inst: pins for inst, pins in used.items() if pins}
    faults = table_faults(table, spares, used, stepping, stepping)
    retyped = sorted(inst for inst in table if inst in after.components and table[inst]["cell"] != after.master(inst))
    faults += [f"{', '.join(retyped[:3])} of another cell in the ECO's log"] if retyped else []
    passed &= report(f"log-write ECO in {stepping}", not faults, "; ".join(faults) or
                     f"{', '.join(sorted(table))} as the ECO's log names them, and no other spare used")
    return used if passed else None


def log_write_figures(netlist, groups, table, used):
    free = free_cells(netlist, groups)
    return {"netlist": netlist, "table": table, "used": used, "free": free,
            "figures": reach_figures(netlist, groups, free, netlist.rows)}


# STEPPING C
# Stepping C's own checks. Each reports on its own, and the figures come back only when all of them pass.
def check_stepping_c(netlist, stepping_a):
    passed = True
    groups = spares_of(netlist)
    spares = [inst for cells in groups.values() for inst in cells]
    general = {group: cells for group, cells in groups.items() if group.startswith("spare_")}

    faults = []
    for group, cells in general.items():
        present = {netlist.master(inst) for inst in cells}
        lacking = [] if any(is_flop(netlist, inst) for inst in cells) else ["its scan flop"]
        lacking += [kind for kind, master in GATES if master not in present]
        if lacking:
            faults.append(f"{group} lacks {', '.join(lacking)}")
    passed &= report("spare groups in C", bool(general) and not faults, listed(faults) if faults else
                     f"{len(general)} groups, each with a scan flop and {', '.join(kind for kind, _ in GATES)}"
                     if general else "no spare group")

    faults = [f"{group} is a cluster of stepping A" for group in groups
              if not group.startswith("spare_") and group not in CLUSTERS_C1]
    for group, wanted in CLUSTERS_C1.items():
        found = {}
        for inst in groups.get(group, []):
            if not is_tie(inst):
                found[netlist.master(inst)] = found.get(netlist.master(inst), 0) + 1
        faults += [f"{group} has {found.get(master, 0)} {master}, not {wanted.get(master, 0)}"
                   for master in sorted(set(wanted) | set(found)) if found.get(master, 0) != wanted.get(master, 0)]
    made_of = []
    for group, wanted in CLUSTERS_C1.items():
        flops = sum(count for master, count in wanted.items() if master == "sg13g2_sdfrbpq_1")
        gates = sum(wanted.values()) - flops
        made_of.append(f"{group} {flops} scan flops and {gates} gates" if flops else f"{group} {gates} gates")
    passed &= report("C1 clusters in C", not faults, listed(faults) or ", ".join(made_of))

    cell_area = cell_area_of(netlist)
    spare_area = sum(netlist.area(inst) for inst in spares)
    passed &= report("spare share in C", SHARE_C[0] <= spare_area / cell_area <= SHARE_C[1],
                     f"{spare_area:.0f} um2, {100 * spare_area / cell_area:.2f} % of {cell_area:.0f} um2 of cells, "
                     f"required {100 * SHARE_C[0]:.0f} to {100 * SHARE_C[1]:.0f} %")

    free = free_cells(netlist, groups)
    figures = reach_figures(netlist, groups, free, netlist.rows)
    passed &= report_reach("spare reach in C", figures)

    flops = [inst for inst in spares if is_flop(netlist, inst)]
    faults, leaves = clock_faults(netlist, flops)
    passed &= report("spare clocks in C", bool(flops) and not faults, listed(faults) or
                     f"{len(flops)} spare flops on {len(leaves)} ungated clk_core leaves, "
                     f"{min(leaves.values(), default=0)} to {max(leaves.values(), default=0)} to a leaf")

    try:
        positions = netlist.scan_positions()
    except Failure as error:
        report(f"{error.check} in C", False, str(error))
        return None
    unchained = [inst for inst in flops if inst not in positions]
    passed &= report("spare flops in C chains", not unchained,
                     f"{', '.join(unchained[:3])} in no chain" if unchained else f"{len(flops)} spare flops")
    if not passed:
        return None

    in_place = sum(1 for cells in general.values()
                   if all(inst in stepping_a.components and all(stepping_a.components[inst][key] ==
                          netlist.components[inst][key] for key in ("x", "y", "orient")) for inst in cells))
    return {"netlist": netlist, "groups": groups, "positions": positions, "free": free, "figures": figures,
            "cell_area": cell_area, "in_place": in_place, "leaves": leaves,
            "to_run": {inst: "connect D and Q" for inst in flops}}


# STEPPING C1
# Stepping C1 is a metal-only change on stepping C, so its spares are held to stepping C's cells, places,
# clock leaves and scan positions, and what it leaves to the share and the reach.
def check_stepping_c1(netlist, c, table):
    passed = True
    cells_c, cells_c1 = c["netlist"].components, netlist.components
    faults = same_cell_faults(cells_c, cells_c1, "C", "C1")
    passed &= report("same cells in C1", not faults, "; ".join(faults) or f"{len(cells_c)} cells in both steppings")
    spares_c = [inst for cells in c["groups"].values() for inst in cells]
    moved = moved_spares(spares_c, cells_c, cells_c1, "C", "C1")
    passed &= report("spare moved in C1", not moved, listed(moved) or
                     f"none of {len(spares_c)} spare cells in {len(c['groups'])} groups")

    groups = spares_of(netlist)
    spares = [inst for cells in groups.values() for inst in cells]
    used = {inst: netlist.used_pins(inst) for inst in spares if not is_tie(inst)}
    used = {inst: pins for inst, pins in used.items() if pins}
    faults = table_faults(table, spares_c, used, "C", "C1")
    retyped = sorted(inst for inst in table if inst in cells_c1 and table[inst]["cell"] != netlist.master(inst))
    faults += [f"{', '.join(retyped[:3])} of another cell in the ECO's log"] if retyped else []
    passed &= report("ECO table of C1", not faults, "; ".join(faults) or
                     f"{len(table)} cells in the ECO's log, each used in stepping C1 and no other")

    flops = [inst for inst in spares if is_flop(netlist, inst)]
    faults, leaves = clock_faults(netlist, flops)
    passed &= report("spare clocks in C1", bool(flops) and not faults, listed(faults) or
                     f"{len(flops)} spare flops on {len(leaves)} ungated clk_core leaves")

    # A broken chain is reported, and the share and the reach are still measured.
    try:
        positions = netlist.scan_positions()
    except Failure as error:
        passed = report(f"{error.check} in C1", False, str(error))
        positions = None
    if positions is not None:
        faults = []
        for inst in sorted((inst for inst in used if is_flop(netlist, inst)), key=cell_key):
            leaf_c, leaf = c["netlist"].net_of.get((inst, "CLK")), netlist.net_of.get((inst, "CLK"))
            if leaf != leaf_c:
                faults.append(f"{inst} on {leaf} in stepping C1, {leaf_c} in stepping C")
            found_c, found = c["positions"].get(inst), positions.get(inst)
            if not found or not found_c or found[:2] != found_c[:2]:
                faults.append(f"{inst} {chain_place(found)} in stepping C1, {chain_place(found_c)} in stepping C")
        used_flops = sum(1 for inst in used if is_flop(netlist, inst))
        passed &= report("used flops in C1", not faults, listed(faults) or
                         f"{used_flops} used flops keep stepping C's clock leaves and scan positions")

    cell_area = cell_area_of(netlist)
    free = free_cells(netlist, groups)
    left = sum(netlist.area(inst) for inst in spares if inst in free)
    passed &= report("spare share after C1", left / cell_area >= SHARE_C1,
                     f"{left:.0f} um2 left, {100 * left / cell_area:.2f} % of {cell_area:.0f} um2 of cells, "
                     f"required {100 * SHARE_C1:.0f} % at least")

    figures = reach_figures(netlist, groups, free, netlist.rows)
    passed &= report_reach("spare reach after C1", figures)
    if not passed:
        return None
    return {"netlist": netlist, "groups": groups, "positions": positions, "free": free, "figures": figures,
            "cell_area": cell_area, "used": used}


# DERIVATIVE D AND SPEED GRADE E
# Derivative D is laid out anew on an outline of its own and speed grade E anew in stepping A's die, so the spares
# of each are held to its own layout alone: the groups' and clusters' make-up, the clusters' distance from their
# anchors, the share, the reach and the clocks. Speed grade E carries derivative D's groups and clusters.
# One tie for every seven tied inputs, a flop's data input and all of a gate's, as the spares script ties them
def with_ties(netlist, cells):
    inputs = 0
    for master, count in cells.items():
        pins = netlist.masters[master]["pins"]
        inputs += count if "SCD" in pins else count * sum(1 for direction in pins.values() if direction == "INPUT")
    return dict(cells, sg13g2_tielo=math.ceil(inputs / TIE_LOADS))


def make_up_faults(netlist, group, cells, wanted):
    found = {}
    for inst in cells:
        found[netlist.master(inst)] = found.get(netlist.master(inst), 0) + 1
    return [f"{group} has {found.get(master, 0)} {master}, not {wanted.get(master, 0)}"
            for master in sorted(set(wanted) | set(found)) if found.get(master, 0) != wanted.get(master, 0)]


def is_register(netlist, inst):
    pins = netlist.masters[netlist.master(inst)]["pins"]
    return "CLK" in pins and "GCLK" not in pins


# Each cluster's distance from the centre of its anchor's registers to the nearest edge of its nearest cell
def cluster_distances(netlist, groups):
    distances, faults = {}, []
    for group, (anchor, pattern, registers) in ANCHORS_D.items():
        flops = [inst for inst in netlist.components if re.match(pattern, inst) and is_register(netlist, inst)]
        if not flops or registers and len(flops) != registers:
            faults.append(f"{len(flops)} registers in {anchor}" + (f", not {registers}" if registers else ""))
            continue
        boxes = [netlist.box(inst) for inst in flops]
        centre = (sum(b[0] + b[2] for b in boxes) / 2.0 / len(boxes),
                  sum(b[1] + b[3] for b in boxes) / 2.0 / len(boxes))
        if not groups.get(group):
            faults.append(f"{group} has no cells")
            continue
        distance, nearest = min((gap(netlist.box(inst), *centre), inst) for inst in groups[group])
        distances[group] = {"anchor": anchor, "registers": len(flops), "centre": centre, "nearest": nearest,
                            "distance": distance}
        if distance > REACH_D_UM:
            faults.append(f"{group} {distance:.1f} um from the centre of {anchor}")
    return distances, faults


def check_own_spares(netlist, level):
    passed = True
    if netlist.die is None:
        report(f"inputs of {level}", False, "the DEF has no DIEAREA")
        return None
    groups = spares_of(netlist)
    spares = [inst for cells in groups.values() for inst in cells]
    general = {group: cells for group, cells in groups.items() if group.startswith("spare_")}

    wanted = with_ties(netlist, dict({"sg13g2_sdfrbpq_1": 1}, **{master: 1 for _, master in GATES}))
    faults = [fault for group, cells in general.items() for fault in make_up_faults(netlist, group, cells, wanted)]
    passed &= report(f"spare groups in {level}", bool(general) and not faults, listed(faults) if faults else
                     f"{len(general)} groups, each with a scan flop, {', '.join(kind for kind, _ in GATES)} and "
                     f"{wanted['sg13g2_tielo']} ties" if general else "no spare group")

    wanted = with_ties(netlist, CLUSTER_D)
    faults = [f"{group} is not a cluster of {LEVELS[level]['name']}" for group in groups
              if not group.startswith("spare_") and group not in ANCHORS_D]
    for group in ANCHORS_D:
        faults += make_up_faults(netlist, group, groups.get(group, []), wanted)
    flops = CLUSTER_D["sg13g2_sdfrbpq_1"]
    passed &= report(f"clusters in {level}", not faults, listed(faults) or
                     f"{' and '.join(ANCHORS_D)}, each {flops} scan flops, {sum(CLUSTER_D.values()) - flops} gates "
                     f"and {wanted['sg13g2_tielo']} ties")

    distances, faults = cluster_distances(netlist, groups)
    measured = [f"{group} {figure['distance']:.1f} um from the centre of {figure['anchor']}"
                for group, figure in distances.items()]
    passed &= report(f"cluster reach in {level}", not faults, "; ".join(faults or measured) +
                     f", required {REACH_D_UM:.0f} um at most")

    cell_area = cell_area_of(netlist)
    spare_area = sum(netlist.area(inst) for inst in spares)
    passed &= report(f"spare share in {level}", SHARE_D[0] <= spare_area / cell_area <= SHARE_D[1],
                     f"{spare_area:.0f} um2, {100 * spare_area / cell_area:.2f} % of {cell_area:.0f} um2 of cells, "
                     f"required {100 * SHARE_D[0]:.0f} to {100 * SHARE_D[1]:.0f} %")

    # The rule counts the general groups alone, so the clusters are left out of the reach.
    free = free_cells(netlist, groups)
    figures = reach_figures(netlist, general, free, netlist.rows)
    passed &= report_reach(f"spare reach in {level}", figures, REACH_D_UM)

    flops = [inst for inst in spares if is_flop(netlist, inst)]
    faults, leaves = clock_faults(netlist, flops)
    passed &= report(f"spare clocks in {level}", bool(flops) and not faults, listed(faults) or
                     f"{len(flops)} spare flops on {len(leaves)} ungated clk_core leaves, "
                     f"{min(leaves.values(), default=0)} to {max(leaves.values(), default=0)} to a leaf")

    try:
        positions = netlist.scan_positions()
    except Failure as error:
        report(f"{error.check} in {level}", False, str(error))
        return None
    unchained = [inst for inst in flops if inst not in positions]
    passed &= report(f"spare flops in {level} chains", not unchained,
                     f"{', '.join(unchained[:3])} in no chain" if unchained else f"{len(flops)} spare flops")
    if not passed:
        return None
    return {"netlist": netlist, "groups": groups, "positions": positions, "free": free, "figures": figures,
            "cell_area": cell_area, "leaves": leaves, "distances": distances, "level": level,
            "to_run": {inst: "connect D and Q" if inst in free else "in use" for inst in flops}}


def print_own_figures(d):
    name = LEVELS[d["level"]]["name"]
    for kind, title, figure in d["figures"]:
        print(f"farthest from a {title} in {name}: " +
              (f"{figure[0]:.1f} um at {um(figure[1])} {um(figure[2])}" if figure else "none free"))
    for group, figure in d["distances"].items():
        print(f"{group_name(group)} of {name}: {figure['distance']:.1f} um from the centre of "
              f"{figure['anchor']}, nearest cell {figure['nearest']}")


def write_own_maps(own_maps):
    for path, summary in own_maps:
        write_own_map(path, summary)
    return [path for path, _ in own_maps]


def print_closing(own_maps, written, started):
    for _, summary in own_maps:
        print_own_figures(summary)
    print(f"wrote {', '.join(written[:-1])} and {written[-1]}" if len(written) > 1 else f"wrote {written[0]}",
          f"in {time.monotonic() - started:.0f} s")


def main():
    parser = argparse.ArgumentParser(description="Maps the spare cells of the steppings and writes the maps.")
    parser.add_argument("--def-a", help="the frozen design's final DEF, needed for every map but those of D and E")
    parser.add_argument("--def-log-a", help="stepping A's final DEF, the frozen design's after the log-write ECO")
    parser.add_argument("--eco-log-a", default=os.path.join(ROOT, "build", "stepping_a", "flow", "eco", "edit.log"),
                        help="the log of the log-write ECO's edit in stepping A, which reports its table")
    parser.add_argument("--def-b", help="stepping B's final DEF, needed with the frozen design's and stepping A's")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--def-c", help="the final DEF of stepping C's own flow, for a map of its own")
    parser.add_argument("--def-log-c", help="stepping C's final DEF after the log-write ECO, needed with --def-c")
    parser.add_argument("--eco-log-c",
                        default=os.path.join(ROOT, "build", "stepping_c", "log_write", "flow", "eco", "edit.log"),
                        help="the log of the log-write ECO's edit in stepping C")
    parser.add_argument("--out-c", default=os.path.join(ROOT, "doc", "spare_map_c.rst"), help="stepping C's map")
    parser.add_argument("--def-c1", help="stepping C1's final DEF, for a map of its own (with --def-c)")
    parser.add_argument("--eco-c1", default=os.path.join(ROOT, "build", "stepping_c1", "flow", "eco", "edit.log"),
                        help="the log of stepping C1's ECO edit, which reports its table")
    parser.add_argument("--out-c1", default=os.path.join(ROOT, "doc", "spare_map_c1.rst"), help="stepping C1's map")
    parser.add_argument("--eco", default=os.path.join(ROOT, "flow", "eco_stepping_b.tcl"), help="stepping B's ECO script")
    parser.add_argument("--out", default=os.path.join(ROOT, "doc", "spare_map.rst"), help="document to write")
    parser.add_argument("--def-d", help="derivative D's final DEF, for a map of its own")
    parser.add_argument("--out-d", default=os.path.join(ROOT, "doc", "spare_map_d.rst"), help="derivative D's map")
    parser.add_argument("--def-e", help="speed grade E's final DEF, for a map of its own")
    parser.add_argument("--out-e", default=os.path.join(ROOT, "doc", "spare_map_e.rst"), help="speed grade E's map")
    arguments = parser.parse_args()
    started = time.monotonic()

    # The maps of derivative D and speed grade E read no stepping's layout. Every other map needs steppings A and B.
    steppings = bool(arguments.def_a or arguments.def_log_a or arguments.def_b or arguments.def_c or
                     arguments.def_log_c or not (arguments.def_d or arguments.def_e))
    try:
        if arguments.def_c1 and not arguments.def_c:
            raise Failure("stepping C1's map needs stepping C's final DEF too", "inputs")
        if steppings and not (arguments.def_a and arguments.def_log_a and arguments.def_b):
            raise Failure("the map of steppings A and B needs the final DEFs of the frozen design and of both "
                          "steppings", "inputs")
        if bool(arguments.def_c) != bool(arguments.def_log_c):
            raise Failure("stepping C's map needs the final DEFs of its own flow and of the log-write ECO", "inputs")
        inputs = [arguments.def_a, arguments.def_log_a, arguments.def_b, arguments.def_c, arguments.def_log_c]
        inputs += [arguments.eco, arguments.eco_log_a] if steppings else []
        inputs += [arguments.eco_log_c] if arguments.def_log_c else []
        inputs += arguments.lef + [arguments.def_d, arguments.def_e]
        inputs += [arguments.def_c1, arguments.eco_c1] if arguments.def_c1 else []
        missing = [path for path in inputs if path is not None and not os.path.isfile(path)]
        if missing:
            raise Failure(f"missing {', '.join(missing)}", "inputs")
        masters = read_lefs(arguments.lef, "inputs", supply_pins=False)
        own_layouts = [(level, Netlist(read_def(path), masters), out) for level, path, out in
                       (("D", arguments.def_d, arguments.out_d), ("E", arguments.def_e, arguments.out_e)) if path]
        stepping_a = Netlist(read_def(arguments.def_a), masters) if steppings else None
        stepping_log_a = Netlist(read_def(arguments.def_log_a), masters) if steppings else None
        stepping_b = Netlist(read_def(arguments.def_b), masters) if steppings else None
        table = read_eco_table(arguments.eco) if steppings else None
        table_log_a = read_eco_log(arguments.eco_log_a) if steppings else None
        stepping_c = Netlist(read_def(arguments.def_c), masters) if arguments.def_c else None
        stepping_log_c = Netlist(read_def(arguments.def_log_c), masters) if arguments.def_log_c else None
        table_log_c = read_eco_log(arguments.eco_log_c) if arguments.def_log_c else None
        stepping_c1 = Netlist(read_def(arguments.def_c1), masters) if arguments.def_c1 else None
        table_c1 = read_eco_log(arguments.eco_c1) if arguments.def_c1 else None
    except Failure as error:
        report(error.check, False, str(error))
        return 1
    except (OSError, ValueError, KeyError) as error:
        report("inputs", False, f"could not be read: {error}")
        return 1
    passed = True

    # DERIVATIVE D AND SPEED GRADE E
    own_maps = []
    for level, netlist, out in own_layouts:
        summary = check_own_spares(netlist, level)
        if summary is None:
            return 1
        own_maps.append((out, summary))
    if not steppings:
        print_closing(own_maps, write_own_maps(own_maps), started)
        return 0

    # SAME CELLS
    cells_a, cells_b = stepping_a.components, stepping_b.components
    faults = same_cell_faults(cells_a, cells_b, "A", "B")
    passed &= report("same cells", not faults, "; ".join(faults) or f"{len(cells_a)} cells in both steppings")

    groups = spares_of(stepping_a)
    spares = [inst for cells in groups.values() for inst in cells]
    moved = moved_spares(spares, cells_a, cells_b, "A", "B")
    passed &= report("spare moved", not moved, listed(moved) or
                     f"none of {len(spares)} spare cells in {len(groups)} groups")
    if not passed:
        return 1

    # USE IN THE STEPPINGS
    used_a = [inst for inst in spares if not is_tie(inst) and stepping_a.used_pins(inst)]
    passed &= report("spares free as frozen", not used_a, f"{len(used_a)} used, such as {used_a[0]} on "
                     f"{stepping_a.used_pins(used_a[0])[0][1]}" if used_a else "every spare cell is tied")
    used_log_a = check_log_write(stepping_a, stepping_log_a, spares, table_log_a, "A")
    passed &= used_log_a is not None

    # Stepping B's ECO starts from stepping A, so stepping B keeps the log-write ECO's cells.
    used = {inst: stepping_b.used_pins(inst) for inst in spares if not is_tie(inst)}
    used = {inst: pins for inst, pins in used.items() if pins}
    both = sorted(set(table) & set(table_log_a))
    table_b = dict(table, **table_log_a)
    faults = [f"{', '.join(both[:3])} named in {' or '.join(ECO_TABLES)} and in the log-write ECO's log"] \
        if both else []
    faults += table_faults(table_b, spares, used, "A", "B")
    passed &= report("ECO table", not faults, "; ".join(faults) or
                     f"{len(table_b)} cells named in {', '.join(ECO_TABLES)} and the log-write ECO's log, each used "
                     "in stepping B and no other")

    try:
        positions = stepping_a.scan_positions()
    except Failure as error:
        report(error.check, False, str(error))
        return 1
    unchained = [inst for inst in spares if is_flop(stepping_a, inst) and inst not in positions]
    passed &= report("spare flops in chains", not unchained,
                     f"{', '.join(unchained[:3])} in no chain" if unchained else
                     f"{sum(1 for inst in spares if is_flop(stepping_a, inst))} spare flops")
    if not passed:
        return 1

    # FIGURES
    cell_area = cell_area_of(stepping_a)
    free_a = free_cells(stepping_a, groups)
    free_b = free_cells(stepping_b, groups)
    figures_a = reach_figures(stepping_a, groups, free_a, stepping_a.rows)
    figures_b = reach_figures(stepping_b, groups, free_b, stepping_b.rows)
    log_a = log_write_figures(stepping_log_a, groups, table_log_a, used_log_a)

    # STEPPINGS C AND C1
    summary_c = summary_c1 = None
    if stepping_c:
        summary_c = check_stepping_c(stepping_c, stepping_a)
        if summary_c is None:
            return 1
        spares_c = [inst for cells in summary_c["groups"].values() for inst in cells]
        used_log_c = check_log_write(stepping_c, stepping_log_c, spares_c, table_log_c, "C")
        if used_log_c is None:
            return 1
        summary_c["log"] = log_write_figures(stepping_log_c, summary_c["groups"], table_log_c, used_log_c)
    if stepping_c1:
        summary_c1 = check_stepping_c1(stepping_c1, summary_c, table_c1)
        if summary_c1 is None:
            return 1

    write_document(arguments.out, arguments.out_c, stepping_a, groups, positions, table_b, used, free_b, figures_a,
                   figures_b, cell_area, log_a, summary_c)
    written = [arguments.out] + ([arguments.out_c] if summary_c else [])
    if summary_c1:
        write_c1_document(arguments.out_c1, summary_c, summary_c1, table_c1)
        written.append(arguments.out_c1)
    written += write_own_maps(own_maps)
    for stepping, summary in (("A", log_a), ("B", {"figures": figures_b}), ("C", summary_c), ("C1", summary_c1)):
        for kind, title, figure in summary["figures"] if summary else []:
            print(f"farthest from a {title} in stepping {stepping}: " +
                  (f"{figure[0]:.1f} um at {um(figure[1])} {um(figure[2])}" if figure else "none free"))
    if summary_c:
        leaves = summary_c["leaves"]
        counts = sorted(set(leaves.values()))
        tally = [(sum(1 for number in leaves.values() if number == count), count) for count in counts]
        print("spare flops of stepping C by clock leaf: " + ", ".join(
            f"{number} {'leaf' if number == 1 else 'leaves'} with {count}" for number, count in tally))
    print_closing(own_maps, written, started)
    return 0


if __name__ == "__main__":
    sys.exit(main())
