import argparse
import json
import os
import sys


def quoted(text):
    return "'" + text.replace("'", "''") + "'"


def listed(items):
    return "[" + ", ".join(quoted(item) for item in items) + "]"


# JOB FILE
# eqcheck runs in the folder of the job, with every input one folder down and no path through a symbolic link.
# The claim is mode reset: both designs start from the resets of design.json, held for a number of ticks, and
# from then on every output and macro pin must agree for all inputs. The resets stay free inputs after that.
def write_job(arguments):
    folder = os.path.realpath(arguments.folder)
    if folder != os.path.abspath(arguments.folder):
        sys.exit(f"mutant_proofs: the folder {arguments.folder} lies behind a symbolic link, give {folder}")
    for path in [arguments.golden, arguments.golden + ".boxes", arguments.candidate]:
        full = os.path.join(folder, path)
        if not os.path.exists(full):
            sys.exit(f"mutant_proofs: {full} is missing")
        if os.path.dirname(os.path.normpath(path)) in ("", "."):
            sys.exit(f"mutant_proofs: {path} must lie in a folder below {folder}")
    libraries = []
    for library in arguments.lib:
        if not os.path.isfile(library):
            sys.exit(f"mutant_proofs: the library {library} is missing")
        libraries.append(os.path.realpath(library))

    design = json.load(open(arguments.design))
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = {}
    for reset in [design["reset"]] + design.get("more_resets", []):
        resets[reset["port"]] = 0 if reset["active"] == "low" else 1
    constants = {}
    for constant in arguments.constant:
        name, value = constant.split("=")
        constants[name] = int(value)

    # The golden holds word-level cells and the candidate Yosys's gate cells, with x set to zero. With two
    # clocks the control rule is off, so glitches on clocks and resets are not checked.
    lines = [
        "input_paths:",
        f"  - {listed([arguments.golden, arguments.golden + '.boxes'])}",
        f"  - {listed([arguments.candidate, arguments.golden + '.boxes'])}",
        f"verilog_design1_top: {quoted(design['top'])}",
        f"verilog_design2_top: {quoted(design['top'])}",
        f"liberty_files: {listed(libraries)}",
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
    lines += [
        f"report_json: {quoted(os.path.join(arguments.out, 'report.json'))}",
        f"log_file: {quoted(os.path.join(arguments.out, 'eqcheck.log'))}",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
    ]
    with open(arguments.job, "w") as job:
        job.write("\n".join(lines) + "\n")


# VERDICT
# Only the expected verdict with its exit code passes. A missing or unreadable report, no answer within the
# budget or a refused input fails whatever was expected. The claim and the run time are printed either way.
def judge(arguments):
    try:
        report = json.load(open(arguments.report))
        verdict = report["verdict"]
        code = report["exit_code"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"mutant_proofs: no verdict in {arguments.report} ({error}), eqcheck ended with {arguments.status}")
    seconds = report.get("resources", {}).get("wall_s")
    seconds = f"{seconds:.0f} s" if isinstance(seconds, (int, float)) else "no time"
    print(f"{arguments.name}: {verdict} (exit {arguments.status}, {seconds})")
    print(f"{arguments.name}: {report.get('claim') or report.get('why') or 'no claim'}")
    expected_code = {"EQUIVALENT": 0, "NOT-EQUIVALENT": 1}[arguments.expect]
    if verdict != arguments.expect or code != expected_code or arguments.status != expected_code:
        sys.exit(f"mutant_proofs: {arguments.name} expected {arguments.expect} (exit {expected_code})")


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
