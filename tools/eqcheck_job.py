import json
import os
import sys


def quoted(text):
    return "'" + text.replace("'", "''") + "'"


def listed(items):
    return "[" + ", ".join(quoted(item) for item in items) + "]"


# INPUTS
# Paths inside the job count from the folder that eqcheck runs in, where every input must lie one folder down
# and no path may pass a symbolic link. Libraries are named by their real paths for the same reason.
def check_inputs(name, arguments, paths):
    folder = os.path.realpath(arguments.folder)
    if folder != os.path.abspath(arguments.folder):
        sys.exit(f"{name}: the folder {arguments.folder} lies behind a symbolic link, give {folder}")
    for path in paths:
        full = os.path.join(folder, path)
        if not os.path.exists(full):
            sys.exit(f"{name}: {full} is missing")
        if os.path.dirname(os.path.normpath(path)) in ("", "."):
            sys.exit(f"{name}: {path} must lie in a folder below {folder}")
    libraries = []
    for library in arguments.lib:
        if not os.path.isfile(library):
            sys.exit(f"{name}: the library {library} is missing")
        libraries.append(os.path.realpath(library))
    return folder, libraries


def constants_of(arguments):
    constants = {}
    for constant in arguments.constant:
        port, value = constant.split("=")
        constants[port] = int(value)
    return constants


def design_lines(arguments, design, libraries):
    return [
        "input_paths:",
        f"  - {listed([arguments.golden, arguments.golden + '.boxes'])}",
        f"  - {listed([arguments.candidate, arguments.golden + '.boxes'])}",
        f"verilog_design1_top: {quoted(design['top'])}",
        f"verilog_design2_top: {quoted(design['top'])}",
        f"liberty_files: {listed(libraries)}",
    ]


def output_lines(arguments):
    return [
        f"report_json: {quoted(os.path.join(arguments.out, 'report.json'))}",
        f"log_file: {quoted(os.path.join(arguments.out, 'eqcheck.log'))}",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
    ]


# VERDICT
# Only the expected verdict with its exit code passes. A report that is missing or unreadable, no answer within
# the budget, or a refused input is a failure whatever was expected.
def read_report(name, arguments):
    try:
        report = json.load(open(arguments.report))
        return report, report["verdict"], report["exit_code"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"{name}: no verdict in {arguments.report} ({error}), eqcheck ended with {arguments.status}")


def expected_code(arguments):
    return {"EQUIVALENT": 0, "NOT-EQUIVALENT": 1}[arguments.expect]
