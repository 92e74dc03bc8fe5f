#!/usr/bin/env python3

import argparse
import re
import sys

from check_floorplan import (UTILIZATION_SLACK_D, Report, check_spares, check_tall_outline, connectivity, read_def,
                             read_settings)
from layout_files import Failure, read_lefs

# TARGETS
# The specification plans 53 % utilization and leaves the routed figure to be fixed at RTL freeze, so the
# routed layout may lie two points either side of it. Derivative D's outline was sized for the target on the
# routed cell area, so its routed layout must come within half a point. Speed grade E is held to the same half
# point in stepping A's die.
UTILIZATION = 0.53
UTILIZATION_SLACK = 0.02
ASPECT = 1.6
CAPTURE_BITS = 146
SIGNAL_PINS = 545
BUFFERS = r"sg13g2_(buf_|dlygate)"
INVERTERS = r"sg13g2_inv_"
CLOCK_CELLS = r"sg13g2_(buf_|inv_|slgcp_|lgcp_|dlygate)"
SIDES = [
    (r"(fe_data\[|fe_valid$|clk_fe$|rst_fe_n$)", "west"),
    (r"(cmd_|rec_|clk_core$|rst_core_n$|scan_|test_mode$)", "east"),
    (r"cap_in\[", "north"),
    (r"cap_out\[", "south"),
]


class Netlist:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.masters = masters
        self.driver, self.net_of, self.port_net = connectivity(design, masters)
        self.port_of = {net: port for port, net in self.port_net.items()}
        self.terms = {name: net["terms"] for name, net in design["nets"].items()}
        self.inverters_seen = False

    def master(self, inst):
        return self.components[inst]["master"]

    def direction(self, inst, pin):
        return self.masters[self.master(inst)]["pins"].get(pin)

    def is_diode(self, inst):
        return self.master(inst) == "sg13g2_antennanp"

    # The pins and output ports that a net reaches through buffers and inverters, antenna diodes left out. A pin
    # reached through an odd number of inverters is named with the suffix " inverted".
    def loads(self, net):
        found = []
        work = [(net, False)]
        seen = set()
        while work:
            current, inverted = work.pop()
            if current is None or (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            for inst, pin in self.terms.get(current, []):
                if inst == "PIN":
                    if current in self.driver:
                        found.append(("PIN", pin + (" inverted" if inverted else "")))
                    continue
                if self.direction(inst, pin) == "OUTPUT" or self.is_diode(inst):
                    continue
                if re.match(BUFFERS, self.master(inst)) and pin == "A":
                    work.append((self.net_of.get((inst, "X")), inverted))
                    continue
                if re.match(INVERTERS, self.master(inst)) and pin == "A":
                    self.inverters_seen = True
                    work.append((self.net_of.get((inst, "Y")), not inverted))
                    continue
                found.append((inst, pin + (" inverted" if inverted else "")))
        return found

    # The input port that a clock pin's net comes from, through the clock tree's buffers and gates.
    def clock_source(self, net):
        for _ in range(64):
            if net is None:
                return None
            if net not in self.driver:
                return self.port_of.get(net)
            inst, pin = self.driver[net]
            if not re.match(CLOCK_CELLS, self.master(inst)):
                return None
            pins = self.masters[self.master(inst)]["pins"]
            net = self.net_of.get((inst, "CLK" if "CLK" in pins else "A"))
        return None

    def is_flop(self, inst):
        pins = self.masters[self.master(inst)]["pins"]
        return "CLK" in pins and "Q" in pins


def core_of(design, masters):
    row_height = min(m["height"] for m in masters.values() if m["class"] == "CORE")
    return (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + row_height)


def measure(design, masters, report, eco_clusters=True, plan="a", settings=None):
    components = design["components"]
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    if unknown:
        raise Failure(f"no LEF for {', '.join(unknown)}")
    unplaced = [name for name, c in components.items() if c["status"] == "UNPLACED"]
    if unplaced:
        raise Failure(f"{len(unplaced)} components are unplaced, such as {unplaced[0]}")

    # UTILIZATION AND OUTLINE
    core = core_of(design, masters)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = {n: c for n, c in components.items() if masters[c["master"]]["class"] == "BLOCK"}
    cells = {n: c for n, c in components.items() if masters[c["master"]]["class"] != "BLOCK"
             and not re.match(r"sg13g2_(fill|decap)", c["master"])}
    cell_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in cells.values())
    macro_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in macros.values())
    utilization = (cell_area + macro_area) / core_area
    if plan in ("d", "e"):
        report.check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_SLACK_D,
                     f"{100 * utilization:.2f} % of {core_area:.0f} um2 of core: cells {cell_area:.0f} um2, SRAMs "
                     f"{macro_area:.0f} um2, target {100 * UTILIZATION:.0f} % within {100 * UTILIZATION_SLACK_D:.1f} points")
    else:
        report.check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_SLACK,
                     f"{100 * utilization:.1f} % of {core_area:.0f} um2 of core: cells {cell_area:.0f} um2, "
                     f"SRAMs {macro_area:.0f} um2, target {100 * UTILIZATION:.0f} % within {100 * UTILIZATION_SLACK:.0f} points")
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    width, height = die_x1 - die_x0, die_y1 - die_y0
    if plan == "d":
        check_tall_outline(design, settings, report)
    else:
        report.check("aspect", abs(width / height - ASPECT) <= 0.005 * ASPECT,
                     f"die {width:.2f} x {height:.2f} um, {width / height:.3f}:1, target {ASPECT}:1")

    # SPARES
    check_spares(design, masters, cells, cell_area, report, eco_clusters, plan)

    # CAPTURE STAGES
    netlist = Netlist(design, masters)
    faults = []
    for bit in range(CAPTURE_BITS):
        port_in, port_out = f"cap_in[{bit}]", f"cap_out[{bit}]"
        if port_in not in netlist.port_net or port_out not in netlist.port_net:
            faults.append(f"bit {bit} has no port")
            continue
        stage = [netlist.loads(netlist.port_net[port_in])]
        flops = []
        for index in range(2):
            functional = [load for load in stage[-1] if load[1] != "SCD"]
            if len(functional) != 1 or functional[0][0] == "PIN" or not netlist.is_flop(functional[0][0]) \
                    or functional[0][1] != "D":
                faults.append(f"{port_in} stage {index + 1} reaches {', '.join('/'.join(l) for l in functional) or 'nothing'}")
                break
            flop = functional[0][0]
            if netlist.clock_source(netlist.net_of.get((flop, "CLK"))) != "clk_core":
                faults.append(f"{flop} is not clocked by clk_core")
            flops.append(flop)
            stage.append(netlist.loads(netlist.net_of.get((flop, "Q"))))
        else:
            ends = [load for load in stage[-1] if load[1] != "SCD"]
            if ends != [("PIN", port_out)]:
                faults.append(f"{flops[1]} reaches {', '.join('/'.join(l) for l in ends) or 'nothing'}, not only {port_out}")
    report.check("capture stages", not faults, "; ".join(faults[:3]) + (f" and {len(faults) - 3} more" if len(faults) > 3 else "")
                 or f"{CAPTURE_BITS} bits, each cap_in through two clk_core flops and "
                 + ("buffers and inverter pairs" if netlist.inverters_seen else "buffers alone") + " to its cap_out")

    # SCAN ENABLE TREE
    # The enable reaches every scan flop and clock gate through buffers and inverters, eight loads to a net at most.
    crowded = []
    reached = 0
    work = [netlist.port_net.get("scan_en")]
    seen = set()
    while work:
        net = work.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        loads = [(inst, pin) for inst, pin in netlist.terms[net]
                 if inst != "PIN" and netlist.direction(inst, pin) != "OUTPUT" and not netlist.is_diode(inst)]
        if len(loads) > 8:
            crowded.append(f"{net} drives {len(loads)}")
        for inst, pin in loads:
            if re.match(r"sg13g2_(buf_|inv_|dlygate)", netlist.master(inst)):
                work.append(netlist.net_of.get((inst, "Y" if "Y" in masters[netlist.master(inst)]["pins"] else "X")))
            elif pin == "SCE":
                reached += 1
    enables = sum(1 for name, c in components.items() if "SCE" in masters[c["master"]]["pins"])
    report.check("scan enable tree", not crowded and reached == enables,
                 "; ".join(crowded[:3]) or f"{reached} of {enables} scan enables reached through {len(seen)} nets")

    # PIN EDGES
    wrong = []
    planned = 0
    for name, shapes in design["pins"].items():
        for shape in shapes:
            if shape["special"] or shape["x"] is None:
                continue
            distances = {"west": shape["x"] - die_x0, "east": die_x1 - shape["x"],
                         "south": shape["y"] - die_y0, "north": die_y1 - shape["y"]}
            side = min(distances, key=distances.get)
            wanted = next((edge for pattern, edge in SIDES if re.match(pattern, name)), None)
            planned += wanted is not None
            if wanted != side:
                wrong.append(f"{name} on the {side} edge, not {wanted or 'any'}")
    report.check("pin edges", not wrong and planned == SIGNAL_PINS,
                 "; ".join(wrong[:3]) or f"{planned} signal pins on their planned edges")


def main():
    parser = argparse.ArgumentParser(description="Measures a routed DEF against the specification's layout targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--no-eco-clusters", action="store_true",
                        help="a full-layer stepping whose RTL holds stepping B's change, which must carry no ECO cluster")
    parser.add_argument("--plan", choices=["a", "d", "e"], default="a",
                        help="a, the wide plan of steppings A to C1, d, derivative D's tall plan with its own clusters, "
                             "or e, speed grade E's wide plan with derivative D's spares")
    parser.add_argument("--settings", help="the layout flow's config.mk, whose outline derivative D's plan is held to")
    arguments = parser.parse_args()
    if arguments.plan in ("d", "e") and arguments.no_eco_clusters:
        owner = "derivative D" if arguments.plan == "d" else "speed grade E"
        parser.error(f"{owner}'s plan has clusters of its own, so --no-eco-clusters does not apply")
    if arguments.plan == "d" and not arguments.settings:
        parser.error("derivative D's plan needs --settings for its outline")
    report = Report()
    try:
        masters = read_lefs(arguments.lef)
        design = read_def(arguments.def_file)
        settings = read_settings(arguments.settings) if arguments.settings else None
        measure(design, masters, report, not arguments.no_eco_clusters, arguments.plan, settings)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"FAIL  {'measure could not run':<24} {error}")
        return 1
    print(f"{report.failed} of the targets missed" if report.failed else "all targets met")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
