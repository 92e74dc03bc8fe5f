import argparse
import sys

parser = argparse.ArgumentParser(description="Copy a sign-off run's instance power list with one instance's "
                                             "total power raised by a fixed amount.")
parser.add_argument("instances")
parser.add_argument("copy")
parser.add_argument("--instance", required=True)
parser.add_argument("--amount", type=float, required=True, help="in watts, as the list gives power")
arguments = parser.parse_args()

# Total power is the sixth column of the tab-separated list
TOTAL = 5

rows = [line.rstrip("\n").split("\t") for line in open(arguments.instances)]
raised = 0
for row in rows:
    if row[0] != arguments.instance:
        continue
    if len(row) <= TOTAL:
        sys.exit(f"FAIL  {arguments.instance} has no total column in {arguments.instances}")
    row[TOTAL] = repr(float(row[TOTAL]) + arguments.amount)
    raised += 1

if raised != 1:
    sys.exit(f"FAIL  {raised} rows named {arguments.instance} in {arguments.instances}, expected 1")
open(arguments.copy, "w").write("".join("\t".join(row) + "\n" for row in rows))
print(f"{arguments.instance}: total power raised by {arguments.amount:g} W")
