import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a DEF with one fixed instance moved along x.")
parser.add_argument("layout")
parser.add_argument("copy")
parser.add_argument("--instance", required=True)
parser.add_argument("--dx", type=int, required=True, help="in DEF units")
arguments = parser.parse_args()

PLACEMENT = re.compile(r"FIXED \( (-?\d+)")
lines = []
moved = 0
for line in open(arguments.layout):
    words = line.split()
    if len(words) > 4 and words[1] == arguments.instance and words[4] == "FIXED":
        x = int(PLACEMENT.search(line).group(1))
        line = PLACEMENT.sub(f"FIXED ( {x + arguments.dx}", line, count=1)
        moved += 1
    lines.append(line)

if moved != 1:
    sys.exit(f"FAIL  {moved} fixed instances named {arguments.instance} in {arguments.layout}, expected 1")
open(arguments.copy, "w").write("".join(lines))
print(f"{arguments.instance}: moved by {arguments.dx} along x")
