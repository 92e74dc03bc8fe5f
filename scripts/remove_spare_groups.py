import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a DEF without the spare groups whose scan flop lies at or "
                                             "east of a given x, both their instances and their net terms.")
parser.add_argument("layout")
parser.add_argument("copy")
parser.add_argument("--east-of", type=int, required=True, help="in DEF units")
arguments = parser.parse_args()

GROUP_FLOP = re.compile(r"spare_(\d+)_flop$")
GROUP_CELL = re.compile(r"spare_(\d+)_")
TERM = re.compile(r"\( spare_(\d+)_[a-z0-9]+ [A-Z_0-9]+ \)")
lines = open(arguments.layout).readlines()


def placed(words):
    return len(words) > 6 and words[0] == "-" and words[3] == "+"


# Groups to remove, from their flops' placement
gone = set()
for line in lines:
    words = line.split()
    if placed(words) and GROUP_FLOP.match(words[1]) and int(words[6]) >= arguments.east_of:
        gone.add(GROUP_FLOP.match(words[1]).group(1))
if not gone:
    sys.exit(f"FAIL  no spare flop at or east of {arguments.east_of} in {arguments.layout}")

# Instances left out, and their terms cut from every net
kept = []
for line in lines:
    words = line.split()
    cell = GROUP_CELL.match(words[1]) if len(words) > 3 and words[0] == "-" and words[3] == "+" else None
    if cell and cell.group(1) in gone:
        continue
    kept.append(TERM.sub(lambda term: "" if term.group(1) in gone else term.group(0), line))

open(arguments.copy, "w").write("".join(kept))
print(f"{len(gone)} spare groups removed: {' '.join(sorted(gone, key=int))}")
