#!/usr/bin/env python3

import argparse
import hashlib
import json
import math
import os
import re
import sys
import textwrap
import time
from collections import Counter, defaultdict

from layout_files import Failure, lef_macros, report, unescape

TOLERANCE_PCT = 1.0
SECOND_LEVEL = re.compile(r"(u_trk|u_rec|u_boot|u_cmd|u_ing_\w+)$")
SPARE = re.compile(r"spare_\d+_")
SPARE_UNIT = "spare cells"
ENABLE = re.compile(r"\$_(DFFE|SDFFE|SDFFCE|DFFSRE|ALDFFE)_")
HOLD = re.compile(r"hold\d+$")
UNATTRIBUTED = "unattributed"
GROUPS = [("sequential", "sequential (flip-flops and latches)"), ("clock gates", "clock gates"),
          ("clock network", "clock network (buffers and inverters)"), ("combinational", "combinational"),
          ("macros", "SRAM macros")]
COLUMNS = ("internal", "switching", "leakage", "total")

# Sign-off's figure, then the groups of this breakdown that make it up
RECONCILE = [("power_mw", "total", [name for name, _ in GROUPS]),
             ("internal_power_mw", "internal", [name for name, _ in GROUPS]),
             ("switching_power_mw", "switching", [name for name, _ in GROUPS]),
             ("leakage_power_mw", "leakage", [name for name, _ in GROUPS]),
             ("sequential_power_mw", "total", ["sequential"]),
             ("clock_power_mw", "total", ["clock gates", "clock network"]),
             ("combinational_power_mw", "total", ["combinational"]),
             ("macro_power_mw", "total", ["macros"]),
             ("pad_power_mw", "total", [])]


def some(items, count=3):
    items = sorted(items)
    more = f" and {len(items) - count} more" if len(items) > count else ""
    return ", ".join(items[:count]) + more


# LEF
# Sizes are not read, and a pin without DIRECTION is refused rather than taken as an input.
def read_lefs(paths):
    masters = {}
    for path, name, body in lef_macros(paths):
        kind = re.search(r"CLASS\s+(\w+)", body)
        if not kind:
            raise Failure(f"{path}: macro {name} has no CLASS", "inputs")
        pins = {}
        for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
            use = re.search(r"USE\s+(\w+)", pin.group(2))
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            if not direction:
                raise Failure(f"{path}: pin {name}/{pin.group(1)} has no DIRECTION", "inputs")
            pins[pin.group(1)] = direction.group(1)
        masters[name] = {"class": kind.group(1), "pins": pins}
    return masters


# LIBERTY
# Only what sorts the standard cells is read: storage groups, clock gating, and the function of one-input cells.
GROUP_OPEN = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        stack = []
        cell = pin = None
        for line in text.split("\n"):
            opened = GROUP_OPEN.match(line)
            if opened:
                kind, name = opened.group(1), opened.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, {"storage": set(), "clock_pins": set(), "gating": None, "pins": {}})
                elif kind == "pin" and cell is not None and len(stack) == 3:
                    pin = cell["pins"].setdefault(name, {})
                elif kind in ("ff", "latch") and cell is not None:
                    cell["storage"].add(kind)
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if stack[-1:] == ["cell"] and key == "clock_gating_integrated_cell":
                        cell["gating"] = value
                    elif stack[-1:] in (["ff"], ["latch"]) and key in ("clocked_on", "enable"):
                        cell["clock_pins"].update(re.findall(r"\w+", value))
                    elif stack[-1:] == ["pin"] and pin is not None:
                        pin[key] = value
            depth = len(stack) + line.count("{") - line.count("}") - (1 if opened else 0)
            while len(stack) > depth:
                closed = stack.pop()
                if closed == "cell":
                    cell = None
                elif closed == "pin":
                    pin = None
            if depth < 0:
                raise Failure(f"{path}: unbalanced braces", "inputs")
    return {name: sort_cell(name, cell) for name, cell in cells.items()}


def sort_cell(name, cell):
    pins = cell["pins"]
    inputs = [pin for pin, item in pins.items() if item.get("direction") == "input"]
    outputs = [pin for pin, item in pins.items() if item.get("direction") == "output"]
    if cell["gating"]:
        clock = [pin for pin, item in pins.items() if item.get("clock_gate_clock_pin") == "true"]
        gated = [pin for pin, item in pins.items() if item.get("clock_gate_out_pin") == "true"]
        if len(clock) != 1 or len(gated) != 1:
            raise Failure(f"clock gate {name} has no single clock and gated clock pin", "inputs")
        return {"kind": "clock gate", "clock": clock[0], "gated": gated[0]}
    if cell["storage"]:
        unknown = cell["clock_pins"] - set(pins)
        if not cell["clock_pins"] or unknown:
            raise Failure(f"register {name} has no clock pin in its Liberty", "inputs")
        return {"kind": "register", "clocks": cell["clock_pins"], "outputs": outputs}
    if len(inputs) == 1 and len(outputs) == 1:
        function = re.sub(r"[\s()]", "", pins[outputs[0]].get("function", ""))
        if function == inputs[0]:
            return {"kind": "buffer", "input": inputs[0]}
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return {"kind": "inverter", "input": inputs[0]}
    return {"kind": "logic"}


# DEF
# Components, ports and the nets' connections and use are read. Wiring lines are skipped unread.
COMPONENT = re.compile(r"    - (\S+) (\S+)[ ;]")
PORT = re.compile(r"    - (\S+) \+ NET (\S+).*?\+ DIRECTION (\w+)")
TERM = re.compile(r"\( (\S+) (\S+) \)")
USE = re.compile(r"\+ USE (\w+)")


def read_def(path):
    components = {}
    ports = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                if line.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                    section = line.split()[0]
                continue
            if line.startswith("END "):
                section = net = None
                continue
            if section == "COMPONENTS":
                if line.startswith("    - "):
                    match = COMPONENT.match(line)
                    if not match:
                        raise Failure(f"{path}:{number}: component not understood", "inputs")
                    components[unescape(match.group(1))] = match.group(2)
                continue
            if section == "PINS":
                if line.startswith("    - "):
                    match = PORT.match(line)
                    if not match:
                        raise Failure(f"{path}:{number}: pin not understood", "inputs")
                    if "+ SPECIAL" not in line:
                        ports[unescape(match.group(1))] = match.group(3)
                continue
            if line.startswith("    - "):
                name, _, head = line[6:].partition(" ")
                net = nets.setdefault(unescape(name), {"use": "SIGNAL", "terms": []})
            elif net is None or line.startswith(("      NEW", "      + ROUTED", "      + FIXED")):
                continue
            else:
                head = line
            connections, plus, rest = head.partition(" + ")
            net["terms"].extend((unescape(inst), pin) for inst, pin in TERM.findall(connections))
            use = USE.search(plus + rest)
            if use:
                net["use"] = use.group(1)
            if line.rstrip().endswith(";"):
                net = None
    if not components or not nets:
        raise Failure(f"{path} lacks components or nets", "inputs")
    return components, ports, nets


# NETLIST
class Netlist:
    def __init__(self, components, ports, nets, masters, cells):
        self.master = components
        self.masters = masters
        self.ports = ports
        self.use = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.pin_net = {}
        self.kind = {}
        self.cell = {}
        unknown = {master for master in components.values() if master not in masters}
        if unknown:
            raise Failure(f"no LEF for {some(unknown)}", "inputs")
        for inst, master in components.items():
            if masters[master]["class"] == "BLOCK":
                self.kind[inst] = "macro"
            elif master in cells:
                self.cell[inst] = cells[master]
                self.kind[inst] = cells[master]["kind"]
            else:
                raise Failure(f"no Liberty for {master}", "inputs")
        for name, net in nets.items():
            self.use[name] = net["use"]
            for inst, pin in net["terms"]:
                if inst == "PIN":
                    if pin not in ports:
                        raise Failure(f"net {name} names a missing port {pin}", "inputs")
                    if ports[pin] == "INPUT":
                        self.set_driver(name, ("PIN", pin))
                    else:
                        self.loads[name].append(("PIN", pin))
                    continue
                if inst not in components:
                    raise Failure(f"net {name} names a missing instance {inst}", "inputs")
                direction = masters[components[inst]]["pins"].get(pin)
                if direction is None:
                    raise Failure(f"net {name} names pin {pin} that {components[inst]} lacks", "inputs")
                self.pin_net[(inst, pin)] = name
                if direction == "OUTPUT":
                    self.set_driver(name, (inst, pin))
                    self.outputs[inst].append(name)
                elif direction == "INPUT":
                    self.loads[name].append((inst, pin))
                else:
                    raise Failure(f"{inst}/{pin} is {direction}, which is not handled", "inputs")

    def has_output(self, inst):
        return "OUTPUT" in self.masters[self.master[inst]]["pins"].values()

    def set_driver(self, net, term):
        if net in self.driver:
            raise Failure(f"net {net} has two drivers, {'/'.join(self.driver[net])} and {'/'.join(term)}", "inputs")
        self.driver[net] = term

    def is_clock_pin(self, inst, pin):
        kind = self.kind[inst]
        if kind == "register":
            return pin in self.cell[inst]["clocks"]
        if kind == "clock gate":
            return pin == self.cell[inst]["clock"]
        return False


# CLOCK NETWORK
def clock_nets(netlist):
    roots = sorted(port for port, direction in netlist.ports.items() if direction == "INPUT"
                   and any(netlist.use.get(net) == "CLOCK" for net, term in netlist.driver.items()
                           if term == ("PIN", port)))
    if not roots:
        raise Failure("no input port drives a net of use CLOCK", "clock")
    reached = {net for net, use in netlist.use.items() if use == "CLOCK"}
    frontier = [net for net, term in netlist.driver.items() if term[0] == "PIN" and term[1] in roots]
    while frontier:
        net = frontier.pop()
        reached.add(net)
        for inst, pin in netlist.loads[net]:
            kind = netlist.kind.get(inst)
            if kind in ("buffer", "inverter") or (kind == "clock gate" and pin == netlist.cell[inst]["clock"]):
                frontier.extend(out for out in netlist.outputs[inst] if out not in reached)
    return roots, reached


def trace_clock(netlist, inst, pin, activity):
    """Follows a clock pin back to its port; returns the port and the share of its cycles that pass the gates."""
    share = 1.0
    gates = []
    net = netlist.pin_net.get((inst, pin))
    for _ in range(10000):
        if net is None:
            raise Failure(f"{inst}/{pin} is on no net", "clock")
        driver = netlist.driver.get(net)
        if driver is None:
            raise Failure(f"the clock of {inst}/{pin} stops at net {net}, which has no driver", "clock")
        source, source_pin = driver
        if source == "PIN":
            return source_pin, share, gates
        kind = netlist.kind[source]
        if kind in ("buffer", "inverter"):
            net = netlist.pin_net.get((source, netlist.cell[source]["input"]))
        elif kind == "clock gate":
            gate = netlist.cell[source]
            clock_rate = activity.rate(f"{source}.{gate['clock']}")
            if clock_rate <= 0:
                raise Failure(f"clock gate {source} has no toggling clock input", "clock")
            share *= activity.rate(f"{source}.{gate['gated']}") / clock_rate
            gates.append(source)
            net = netlist.pin_net.get((source, gate["clock"]))
        else:
            raise Failure(f"the clock of {inst}/{pin} comes from {source}/{source_pin} ({kind})", "clock")
    raise Failure(f"the clock of {inst}/{pin} loops", "clock")


# ACTIVITY
ACTIVITY = re.compile(r'set "::so::activity\(((?:[^"\\]|\\.)*)\)" \{(\S+) (\S+)\}$')


class Activity:
    def __init__(self, path, netlist, masters):
        self.path = path
        self.pins = {}
        code_from = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.rstrip("\n")
                if not line.startswith('set "::so::activity('):
                    if code_from is None:
                        code_from = number
                    continue
                if code_from is not None:
                    raise Failure(f"{path}:{number}: an activity after the session's code at line "
                                  f"{code_from}", "activity")
                match = ACTIVITY.match(line)
                if not match:
                    raise Failure(f"{path}:{number}: not understood: {line[:80]}", "activity")
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    rate, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    raise Failure(f"{path}:{number}: {name} has no numeric rate and duty", "activity")
                if not (math.isfinite(rate) and rate >= 0 and 0 <= duty <= 1):
                    raise Failure(f"{path}:{number}: {name} has rate {rate} and duty {duty}", "activity")
                if name in self.pins:
                    raise Failure(f"{path}:{number}: {name} is set twice", "activity")
                if name not in netlist.ports:
                    inst, dot, pin = name.rpartition(".")
                    master = netlist.master.get(inst)
                    if not dot or master is None or pin not in masters[master]["pins"]:
                        raise Failure(f"{path}:{number}: {name} is neither a port nor a pin of the DEF", "activity")
                self.pins[name] = rate
        if not self.pins:
            raise Failure(f"{path} sets no activity", "activity")

    def rate(self, name):
        if name not in self.pins:
            raise Failure(f"{self.path} has no activity for {name}", "activity")
        return self.pins[name]


# POWER PER INSTANCE
def read_instances(path, netlist):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}", "instances")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: {len(fields)} fields, not 6", "instances")
            inst, master = fields[0], fields[1]
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: {inst} has a value that is not a number", "instances")
            if not all(math.isfinite(value) for value in values):
                raise Failure(f"{path}:{number}: {inst} has a value that is not finite", "instances")
            if inst in power:
                raise Failure(f"{path}:{number}: {inst} is listed twice", "instances")
            if netlist.master.get(inst) != master:
                raise Failure(f"{path}:{number}: {inst} {master} is not in the DEF as such", "instances")
            power[inst] = dict(zip(COLUMNS, (value * 1e3 for value in values)))
    missing = set(netlist.master) - set(power)
    if missing:
        raise Failure(f"{path} lacks {len(missing)} instances of the DEF, such as {some(missing, 1)}", "instances")
    return power


# UNITS
def unit_of_name(inst):
    if SPARE.match(inst):
        return SPARE_UNIT
    parts = inst.split(".")
    if len(parts) < 2:
        return None
    if len(parts) > 2 and SECOND_LEVEL.match(parts[0]):
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def first_reached(netlist, start, unit):
    """Walks forward from a cell's outputs through combinational cells to the first level with endpoints."""
    frontier = list(netlist.outputs[start])
    seen = {start}
    while frontier:
        found = {}
        following = []
        for net in frontier:
            for inst, pin in netlist.loads[net]:
                if inst == "PIN":
                    found[("PIN", pin)] = "output ports"
                    continue
                kind = netlist.kind[inst]
                if kind in ("register", "clock gate", "macro"):
                    found[inst] = unit.get(inst) or UNATTRIBUTED
                elif inst in netlist.clock_cells:
                    found[inst] = "clock network"
                elif inst not in seen:
                    seen.add(inst)
                    following.extend(netlist.outputs[inst])
        if found:
            return Counter(found.values())
        frontier = following
    return Counter()


def clocked_sinks(netlist, start, unit):
    """Walks forward through the clock network to the registers and macros it clocks."""
    frontier = list(netlist.outputs[start])
    seen = {start}
    sinks = Counter()
    while frontier:
        net = frontier.pop()
        for inst, pin in netlist.loads[net]:
            if inst == "PIN" or inst in seen:
                continue
            seen.add(inst)
            kind = netlist.kind[inst]
            if kind in ("register", "macro"):
                sinks[unit.get(inst) or UNATTRIBUTED] += 1
            elif inst in netlist.clock_cells or (kind == "clock gate" and netlist.is_clock_pin(inst, pin)):
                frontier.extend(netlist.outputs[inst])
    return sinks


def majority(counts):
    """Returns the unit with most endpoints, or the tied units with an equal part each, and the reason when the
    cell stays unattributed."""
    counts = Counter({name: count for name, count in counts.items() if name != UNATTRIBUTED}) or counts
    if not counts:
        return {UNATTRIBUTED: 1.0}, "no load", 0.0
    top = max(counts.values())
    purity = top / sum(counts.values())
    winners = sorted(name for name, count in counts.items() if count == top)
    stops = ("output ports", "clock network", UNATTRIBUTED)
    for stop in stops:
        if winners == [stop]:
            reached = "unattributed registers" if stop == UNATTRIBUTED else stop
            return {UNATTRIBUTED: 1.0}, f"reaches {reached} first", purity
    winners = [name for name in winners if name not in stops]
    return {name: 1.0 / len(winners) for name in winners}, None, purity


# DOCUMENT
def mw(value):
    return f"{value:.3f}"


def mean(items, key):
    items = list(items)
    return f"{sum(item[key] for item in items) / len(items):.3f}" if items else ""


def drive(master):
    match = re.search(r"_(\d+)$", master)
    return int(match.group(1)) if match else 0


def wrap(text, bullet=False):
    return textwrap.fill(text, width=110, initial_indent="* " if bullet else "",
                         subsequent_indent="  " if bullet else "")


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Breaks a sign-off run's power down by group and by unit.")
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF that the run read")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
    parser.add_argument("--liberty", action="append", required=True, help="standard cell Liberty")
    parser.add_argument("--out", required=True, help="reStructuredText fragment to write")
    arguments = parser.parse_args()
    started = time.monotonic()
    if os.path.exists(arguments.out):
        os.remove(arguments.out)

    # INPUTS
    report_path = os.path.join(arguments.run, "report.json")
    instances_path = os.path.join(arguments.run, "power", "instances.tsv")
    activity_path = os.path.join(arguments.run, "activity", "activity.tcl")
    try:
        missing = [path for path in [report_path, instances_path, activity_path, arguments.def_path]
                   + arguments.lef + arguments.liberty if not os.path.isfile(path)]
        if missing:
            raise Failure(f"missing {', '.join(missing)}", "inputs")
        with open(report_path) as handle:
            run = json.load(handle)
        figures = run.get("figures", {})
        with open(arguments.def_path, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        read_defs = {path: value for path, value in run.get("inputs", {}).items() if path.endswith(".def")}
        if digest not in read_defs.values():
            raise Failure(f"{arguments.def_path} is none of the DEFs that the run read "
                          f"({', '.join(sorted(read_defs)) or 'none listed'})", "inputs")
        masters = read_lefs(arguments.lef)
        netlist = Netlist(*read_def(arguments.def_path), masters, read_liberty(arguments.liberty))
        power = read_instances(instances_path, netlist)
        activity = Activity(activity_path, netlist, masters)

        # GROUPS
        roots, netlist.clock_network = clock_nets(netlist)
        netlist.clock_cells = {inst for inst, kind in netlist.kind.items() if kind in ("buffer", "inverter")
                               and any(net in netlist.clock_network for net in netlist.outputs[inst])}
        group = {}
        for inst, kind in netlist.kind.items():
            if kind == "register":
                group[inst] = "sequential"
            elif kind == "clock gate":
                group[inst] = "clock gates"
            elif kind == "macro":
                group[inst] = "macros"
            elif inst in netlist.clock_cells:
                group[inst] = "clock network"
            else:
                group[inst] = "combinational"

        # REGISTER CLOCKS
        registers = {}
        for inst, kind in netlist.kind.items():
            if kind != "register":
                continue
            cell = netlist.cell[inst]
            if len(cell["clocks"]) != 1:
                raise Failure(f"{inst} has {len(cell['clocks'])} clock pins", "clock")
            port, share, gates = trace_clock(netlist, inst, next(iter(cell["clocks"])), activity)
            if port not in roots:
                raise Failure(f"{inst} is clocked from port {port}, which drives no clock net", "clock")
            cycle_rate = activity.rate(port) / 2
            if cycle_rate <= 0:
                raise Failure(f"clock port {port} does not toggle in the workload", "clock")
            if not cell["outputs"]:
                raise Failure(f"{inst} has no output pin", "clock")
            changes = max(activity.rate(f"{inst}.{pin}") for pin in cell["outputs"]) / cycle_rate
            registers[inst] = {"port": port, "clocked": share, "changes": changes, "gates": gates}
        for inst in netlist.kind:
            if netlist.kind[inst] == "clock gate":
                port, _, _ = trace_clock(netlist, inst, netlist.cell[inst]["clock"], activity)
                if port not in roots:
                    raise Failure(f"clock gate {inst} is clocked from port {port}, which drives no clock net", "clock")
    except Failure as error:
        report(error.check, False, str(error))
        return 1
    except (OSError, ValueError, KeyError) as error:
        report("inputs", False, f"could not be read: {error}")
        return 1

    # RECONCILIATION
    totals = {name: dict.fromkeys(COLUMNS, 0.0) for name, _ in GROUPS}
    counts = Counter(group.values())
    for inst, values in power.items():
        for column in COLUMNS:
            totals[group[inst]][column] += values[column]
    passed = True
    reconciled = []
    for figure, column, members in RECONCILE:
        if figure not in figures or not isinstance(figures[figure], (int, float)):
            passed &= report("reconcile", False, f"{figure} is not in {report_path}")
            continue
        signoff = float(figures[figure])
        ours = sum(totals[name][column] for name in members)
        difference = ours - signoff
        relative = 100 * abs(difference) / abs(signoff) if signoff else (0.0 if abs(difference) < 1e-9 else math.inf)
        within = relative <= TOLERANCE_PCT
        passed &= report(f"reconcile {figure}", within, f"{ours:.4f} mW from the instances, {signoff:.4f} mW in "
                         f"sign-off, difference {difference:+.4f} mW ({relative:.3f}%, at most {TOLERANCE_PCT}%)")
        reconciled.append((figure, members, ours, signoff, difference, relative))
    if not passed:
        return 1

    # UNITS
    unit = {}
    for inst, kind in netlist.kind.items():
        if kind in ("register", "clock gate", "macro") and unit_of_name(inst):
            unit[inst] = unit_of_name(inst)
    for inst in registers:
        if inst not in unit:
            parts, _, _ = majority(first_reached(netlist, inst, unit))
            if UNATTRIBUTED not in parts:
                unit[inst] = max(parts, key=parts.get)
    share_of = {}
    reasons = {}
    purity = {}
    for inst, kind in netlist.kind.items():
        if inst in unit:
            share_of[inst] = {unit[inst]: 1.0}
        elif SPARE.match(inst):
            share_of[inst] = {SPARE_UNIT: 1.0}
        else:
            walk = clocked_sinks if group[inst] == "clock network" else first_reached
            share_of[inst], reason, purity[inst] = majority(walk(netlist, inst, unit))
            if reason:
                reasons[inst] = reason if netlist.has_output(inst) or reason != "no load" else "no output pin"
    for inst in registers:
        unit.setdefault(inst, UNATTRIBUTED)

    by_unit = defaultdict(lambda: dict.fromkeys([name for name, _ in GROUPS] + ["total"], 0.0))
    for inst, parts in share_of.items():
        for name, part in parts.items():
            by_unit[name][group[inst]] += part * power[inst]["total"]
            by_unit[name]["total"] += part * power[inst]["total"]
    unit_registers = defaultdict(list)
    for inst, item in registers.items():
        unit_registers[unit[inst]].append(item)

    # DOCUMENT
    total = sum(totals[name]["total"] for name, _ in GROUPS)
    lines = [f".. Generated by scripts/power_breakdown.py from sign-off run {run.get('name', '?')} and its final DEF "
             f"(sha256 {digest[:12]}). Do not edit.", ""]
    rows = [[title, f"{counts[name]:,}"] + [mw(totals[name][column]) for column in COLUMNS]
            + [f"{100 * totals[name]['total'] / total:.1f}"] for name, title in GROUPS]
    rows.append(["total", f"{sum(counts.values()):,}"]
                + [mw(sum(totals[name][column] for name, _ in GROUPS)) for column in COLUMNS] + ["100.0"])
    lines += list_table("Power by group (mW)", ["Group", "Cells", "Internal", "Switching", "Leakage", "Total",
                                                "Share (%)"], rows)
    physical = sum(1 for inst in netlist.kind if not netlist.has_output(inst))
    lines += [wrap(f"The combinational cells include {physical:,} cells without an output pin (fill and "
                   "antenna diodes). Sign-off's clock figure is the clock gates and the clock network together, "
                   "and its sequential, combinational and macro figures are the groups of the same names here. The "
                   f"clock network is traced from {' and '.join(f'``{port}``' for port in roots)}."), ""]
    titles = dict(GROUPS)
    rows = [[f"``{figure}``", "all" if len(members) == len(GROUPS) else " + ".join(titles[name] for name in members)
             or "none", mw(ours), mw(signoff), f"{relative:.3f}"]
            for figure, members, ours, signoff, difference, relative in reconciled]
    lines += list_table("Reconciliation with sign-off's figures", ["Sign-off figure", "Groups here", "Here (mW)",
                                                                   "Sign-off (mW)", "Difference (%)"], rows)

    order = sorted((name for name in by_unit if name not in (SPARE_UNIT, UNATTRIBUTED)),
                   key=lambda name: -by_unit[name]["total"])
    order += [name for name in (SPARE_UNIT, UNATTRIBUTED) if name in by_unit]
    rows = []
    for name in order:
        items = unit_registers.get(name, [])
        values = by_unit[name]
        rows.append([f"``{name}``" if name not in (SPARE_UNIT, UNATTRIBUTED) else name, f"{len(items):,}",
                     mean(items, "clocked"), mean(items, "changes")]
                    + [mw(values[group_name]) for group_name, _ in GROUPS] + [mw(values["total"])])
    rows.append(["total", f"{len(registers):,}", mean(registers.values(), "clocked"),
                 mean(registers.values(), "changes")]
                + [mw(sum(by_unit[name][group_name] for name in order)) for group_name, _ in GROUPS]
                + [mw(sum(by_unit[name]["total"] for name in order))])
    lines += list_table("Power by unit (mW) and the share of cycles in which the registers are clocked and change",
                        ["Unit", "Registers", "Clocked", "Q changes", "Sequential", "Clock gates", "Clock network",
                         "Combinational", "SRAM", "Total"], rows)

    gate_rows = []
    for gate in sorted(inst for inst, kind in netlist.kind.items() if kind == "clock gate"):
        cell = netlist.cell[gate]
        share = activity.rate(f"{gate}.{cell['gated']}") / activity.rate(f"{gate}.{cell['clock']}")
        behind = Counter(unit[inst] for inst, item in registers.items() if gate in item["gates"])
        gate_rows.append([f"``{gate}``", f"{sum(behind.values()):,}", f"{share:.3f}",
                          ", ".join(f"``{name}`` {count}" for name, count in behind.most_common()) or "none"])
    lines += list_table("Clock gates", ["Gate", "Registers", "Clocked", "Registers by unit"], gate_rows)

    # POOLS
    busy = {inst: item for inst, item in registers.items() if item["clocked"] > 0.5 and not SPARE.match(inst)}
    enabled = {inst: item for inst, item in busy.items() if ENABLE.search(inst)}
    plain = {inst: item for inst, item in busy.items() if inst not in enabled}
    quiet = {inst: item for inst, item in registers.items() if item["clocked"] <= 0.5}
    leaves = {inst for inst in netlist.clock_cells
              if any(netlist.is_clock_pin(load, pin) or netlist.kind[load] == "macro"
                     for net in netlist.outputs[inst] for load, pin in netlist.loads[net] if load != "PIN")}
    data_buffers = [inst for inst, kind in netlist.kind.items() if kind in ("buffer", "inverter")
                    and group[inst] == "combinational" and not HOLD.match(inst)]

    def pool(title, cells, note=""):
        return [title, f"{len(cells):,}"] + [mw(sum(power[inst][column] for inst in cells))
                                             for column in ("internal", "switching", "total")] + [note]

    def bound(cells):
        return sum(power[inst]["total"] * (1 - min(registers[inst]["changes"] / registers[inst]["clocked"], 1.0))
                   for inst in cells)

    rows = [pool("registers with a load enable, clocked in most cycles", enabled,
                 f"clocked {mean(enabled.values(), 'clocked')}, Q changes {mean(enabled.values(), 'changes')}, "
                 f"gating on the enable reaches at most {mw(bound(enabled))} mW"),
            pool("registers without a load enable, clocked in most cycles", plain,
                 f"clocked {mean(plain.values(), 'clocked')}, Q changes {mean(plain.values(), 'changes')}"),
            pool("registers clocked in at most half of the cycles", quiet,
                 f"clocked {mean(quiet.values(), 'clocked')}"),
            pool("spare flops", [inst for inst in registers if SPARE.match(inst)]),
            pool("registers of drive 1, clocked in most cycles",
                 [inst for inst in busy if drive(netlist.master[inst]) == 1]),
            pool("registers of drive 2 or more", [inst for inst in registers if drive(netlist.master[inst]) >= 2]),
            pool("clock network, leaf buffers", leaves),
            pool("clock network, upper tree", netlist.clock_cells - leaves),
            pool("data buffers and inverters", data_buffers),
            pool("data buffers and inverters of drive 4 or more",
                 [inst for inst in data_buffers if drive(netlist.master[inst]) >= 4]),
            pool("hold buffers", [inst for inst in netlist.kind if HOLD.match(inst)])]
    lines += list_table("Power within reach of each kind of change (mW)",
                        ["Cells", "Count", "Internal", "Switching", "Total", "Note"], rows)
    lines += [wrap("Registers with a load enable are those whose name from synthesis carries a ``$_DFFE``, "
                   "``$_SDFFE``, ``$_SDFFCE``, ``$_DFFSRE`` or ``$_ALDFFE`` cell type. Spare flops are counted apart. "
                   "A register gated on its enable still loads in at least the share of cycles in which its output "
                   "changes, so the figure for gating is a bound. Leaf buffers drive a register's or SRAM's clock "
                   "pin directly. Hold buffers are the instances named ``hold`` and a number."), ""]
    by_enable = defaultdict(list)
    for inst in enabled:
        by_enable[unit[inst]].append(inst)
    rows = [[f"``{name}``", f"{len(cells):,}", mw(sum(power[inst]["total"] for inst in cells)),
             mean([registers[inst] for inst in cells], "changes"), mw(bound(cells))]
            for name, cells in sorted(by_enable.items(), key=lambda item: -bound(item[1]))]
    lines += list_table("Registers with a load enable, clocked in most cycles, by unit",
                        ["Unit", "Registers", "Power (mW)", "Q changes", "Gating reaches at most (mW)"], rows)

    # ATTRIBUTION NOTES
    reason_power = defaultdict(float)
    reason_count = Counter()
    for inst, reason in reasons.items():
        reason_power[reason] += power[inst]["total"]
        reason_count[reason] += 1
    tied = [inst for inst, parts in share_of.items() if len(parts) > 1]
    walked = {inst: value for inst, value in purity.items() if inst not in reasons}
    notes = [f"Unattributed, {reason}: {reason_count[reason]:,} cells, {mw(reason_power[reason])} mW."
             for reason in sorted(reason_count)]
    notes.append(f"Split evenly between tied units: {len(tied):,} cells, "
                 f"{mw(sum(power[inst]['total'] for inst in tied))} mW.")
    for title, members, verb in (("Clock network", "clock network", "clock"),
                                 ("Combinational", "combinational", "reach first")):
        cells = [inst for inst in walked if group[inst] == members]
        pure = sum(power[inst]["total"] for inst in cells if walked[inst] >= 0.9)
        mixed = sum(power[inst]["total"] for inst in cells if walked[inst] < 0.5)
        notes.append(f"{title} cells attributed by their loads: {mw(pure)} mW in cells whose unit holds at least "
                     f"90% of the registers and SRAMs they {verb}, {mw(mixed)} mW in cells whose unit holds less "
                     "than half.")
    lines += [wrap(note, bullet=True) for note in notes] + [""]

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    unattributed = by_unit[UNATTRIBUTED]["total"] if UNATTRIBUTED in by_unit else 0.0
    report("units", True, f"{len(order)} rows, {unattributed:.3f} mW unattributed, {len(registers):,} registers "
           f"on {', '.join(roots)}")
    print(f"wrote {arguments.out} in {time.monotonic() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
