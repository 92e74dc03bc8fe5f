import argparse
import json
import sys

from eqcheck_job import check_inputs, constants_of, design_lines, expected_code, listed, output_lines, read_report


# JOB FILE
# The claim is mode reset: both designs start from the resets of design.json, held for a number of ticks, and
# from then on every output and macro pin must agree for all inputs. The resets stay free inputs after that.
def write_job(arguments):
    paths = [arguments.golden, arguments.golden + ".boxes", arguments.candidate]
    folder, libraries = check_inputs("mutant_proofs", arguments, paths)
    design = json.load(open(arguments.design))
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = {}
    for reset in [design["reset"]] + design.get("more_resets", []):
        resets[reset["port"]] = 0 if reset["active"] == "low" else 1
    constants = constants_of(arguments)

    # The golden holds word-level cells and the candidate Yosys's gate cells, with x set to zero. With two
    # clocks the control rule is off, so glitches on clocks and resets are not checked.
    lines = design_lines(arguments, design, libraries) + [
        "mode: reset",
        "reset: {" + ", ".join(f"{name}: {value}" for name, value in resets.items()) + "}",
        f"reset_cycles: {arguments.reset_cycles}",
        "golden_x: free",
        "coarse_cells: true",
        "fine_cells: both",
        f"clock: {listed(clocks)}",
    ]
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    if arguments.unset_registers:
        lines.append(f"unset_registers: {arguments.unset_registers}")
    lines += output_lines(arguments)
    with open(arguments.job, "w") as job:
        job.write("\n".join(lines) + "\n")


# VERDICT
# The claim and the run time are printed whatever the verdict.
def judge(arguments):
    report, verdict, code = read_report("mutant_proofs", arguments)
    seconds = report.get("resources", {}).get("wall_s")
    seconds = f"{seconds:.0f} s" if isinstance(seconds, (int, float)) else "no time"
    print(f"{arguments.name}: {verdict} (exit {arguments.status}, {seconds})")
    print(f"{arguments.name}: {report.get('claim') or report.get('why') or 'no claim'}")
    expected = expected_code(arguments)
    if verdict != arguments.expect or code != expected or arguments.status != expected:
        sys.exit(f"mutant_proofs: {arguments.name} expected {arguments.expect} (exit {expected})")


parser = argparse.ArgumentParser(description="Equivalence jobs of the frozen RTL against mutated copies.")
commands = parser.add_subparsers(dest="command", required=True)

job = commands.add_parser("job")
job.add_argument("job")
job.add_argument("--folder", required=True)
job.add_argument("--design", required=True)
job.add_argument("--golden", required=True)
job.add_argument("--candidate", required=True)
job.add_argument("--lib", action="append", required=True)
job.add_argument("--constant", action="append", default=[])
job.add_argument("--reset-cycles", type=int, default=4)
job.add_argument("--unset-registers")
job.add_argument("--out", required=True)
job.add_argument("--threads", type=int, default=4)
job.add_argument("--budget", type=int, required=True)

verdict = commands.add_parser("verdict")
verdict.add_argument("report")
verdict.add_argument("--name", required=True)
verdict.add_argument("--status", type=int, required=True)
verdict.add_argument("--expect", choices=["EQUIVALENT", "NOT-EQUIVALENT"], required=True)

arguments = parser.parse_args()
if arguments.command == "job":
    write_job(arguments)
else:
    judge(arguments)
