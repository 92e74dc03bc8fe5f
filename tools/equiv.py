import argparse
import json
import os
import sys

from eqcheck_job import check_inputs, constants_of, design_lines, expected_code, listed, output_lines, read_report


# JOB FILE
def write_job(arguments):
    paths = [arguments.golden, arguments.golden + ".boxes", arguments.candidate, arguments.hints]
    folder, libraries = check_inputs("equiv", arguments, paths)
    design = json.load(open(arguments.design))
    clocks = [clock["port"] for clock in design["clocks"]]
    constants = constants_of(arguments)

    lines = design_lines(arguments, design, libraries) + [
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {listed(clocks)}",
    ]
    # The control rule holds for one clock only. With two it is off, so glitches on clocks and resets and the
    # crossings between the clocks are not checked here.
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    lines.append(f"hints: {listed([arguments.hints])}")
    lines += output_lines(arguments)
    # Synthesis names in the head of its hints the settings that a job with them needs, such as the reading
    # of its clock gates as enables.
    with open(os.path.join(folder, arguments.hints, "hints.lec")) as hints:
        for line in hints:
            if line.startswith("# the job needs "):
                lines.append(line[len("# the job needs "):].strip())
    with open(arguments.job, "w") as job:
        job.write("\n".join(lines) + "\n")


# VERDICT
def judge(arguments):
    report, verdict, code = read_report("equiv", arguments)
    print(f"equiv: {verdict} (exit {arguments.status}): {report.get('why') or report.get('claim', '')}")
    expected = expected_code(arguments)
    if verdict != arguments.expect or code != expected or arguments.status != expected:
        sys.exit(f"equiv: expected {arguments.expect} (exit {expected})")


parser = argparse.ArgumentParser(description="Equivalence jobs and their verdicts.")
commands = parser.add_subparsers(dest="command", required=True)

job = commands.add_parser("job")
job.add_argument("job")
job.add_argument("--folder", required=True)
job.add_argument("--design", required=True)
job.add_argument("--golden", required=True)
job.add_argument("--candidate", required=True)
job.add_argument("--hints", required=True)
job.add_argument("--lib", action="append", required=True)
job.add_argument("--constant", action="append", default=[])
job.add_argument("--out", required=True)
job.add_argument("--threads", type=int, default=2)
job.add_argument("--budget", type=int, required=True)

verdict = commands.add_parser("verdict")
verdict.add_argument("report")
verdict.add_argument("--status", type=int, required=True)
verdict.add_argument("--expect", choices=["EQUIVALENT", "NOT-EQUIVALENT"], required=True)

arguments = parser.parse_args()
if arguments.command == "job":
    write_job(arguments)
else:
    judge(arguments)
