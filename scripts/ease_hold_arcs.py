import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a Liberty view with every hold constraint of one input pin "
                                             "lowered by a fixed amount.")
parser.add_argument("view")
parser.add_argument("copy")
parser.add_argument("--port", required=True)
parser.add_argument("--amount", type=float, required=True, help="in the view's time unit")
arguments = parser.parse_args()

NUMBER = re.compile(r"-?[0-9]+(\.[0-9]+)?(e-?[0-9]+)?")
header = f'pin("{arguments.port}")'
text = open(arguments.view).read()
lines = text.split("\n")
if lines[-1] == "":
    lines.pop()


def ease(match):
    return f"{float(match.group(0)) - arguments.amount:.5f}"


# The pin's block runs to the next pin line
found = inside = hold = False
values = 0
for index, line in enumerate(lines):
    if re.match(r" *pin\(", line):
        inside = header in line
        found |= inside
    if not inside:
        continue
    if "timing()" in line:
        hold = False
    if "timing_type :" in line:
        hold = "hold_" in line
    if hold and re.match(r' *(values\()?"', line):
        values += len(NUMBER.findall(line))
        lines[index] = NUMBER.sub(ease, line)

if not found:
    sys.exit(f"FAIL  no pin {arguments.port} in {arguments.view}")
if not values:
    sys.exit(f"FAIL  {arguments.port} has no hold arc in {arguments.view}")
open(arguments.copy, "w").write("".join(line + "\n" for line in lines))
print(f"{arguments.port}: {values} hold values lowered by {arguments.amount:g}")
