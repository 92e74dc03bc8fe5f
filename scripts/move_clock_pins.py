import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a DEF with the clock pins of some flops taken off their nets "
                                             "and put on the net that a given cell pin drives.")
parser.add_argument("layout")
parser.add_argument("copy")
parser.add_argument("--driver", required=True, nargs=2, metavar=("INSTANCE", "PIN"))
parser.add_argument("--flops", required=True, nargs="+")
parser.add_argument("--clock-pin", default="CLK")
arguments = parser.parse_args()

lines = open(arguments.layout).readlines()

# Driven net, from the net statement that lists the driver
instance, pin = arguments.driver
driver = f"( {instance} {pin} )"
net = name = None
for line in lines:
    if line.startswith("    - "):
        name = line.split()[1]
    if driver in line:
        net = name
        break
if net is None:
    sys.exit(f"FAIL  no net lists {driver} in {arguments.layout}")

# Clock terms moved to the front of that net's list
terms = re.compile(r" \( (" + "|".join(re.escape(flop) for flop in arguments.flops) + rf") {arguments.clock_pin} \)")
removed = 0
for index, line in enumerate(lines):
    line, count = terms.subn("", line)
    removed += count
    if line.startswith(f"    - {net} "):
        head = f"    - {net} "
        line = head + "".join(f"( {flop} {arguments.clock_pin} ) " for flop in arguments.flops) + line[len(head):]
    lines[index] = line

if removed != len(arguments.flops):
    sys.exit(f"FAIL  {removed} clock terms found for {len(arguments.flops)} flops in {arguments.layout}")
open(arguments.copy, "w").write("".join(lines))
print(f"{len(arguments.flops)} clock pins moved onto {net}")
