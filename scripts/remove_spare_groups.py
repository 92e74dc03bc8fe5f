import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a DEF without some spare instances, both the instances and "
                                             "their net terms. The instances are the spare groups whose scan flop "
                                             "lies at or east of a given x, the spare groups of a range of numbers, "
                                             "or instances given by name.")
parser.add_argument("layout")
parser.add_argument("copy")
removal = parser.add_mutually_exclusive_group(required=True)
removal.add_argument("--east-of", type=int, help="in DEF units")
removal.add_argument("--groups", type=int, nargs=2, metavar=("FIRST", "LAST"))
removal.add_argument("--instances", nargs="+", metavar="INSTANCE")
arguments = parser.parse_args()

GROUP_FLOP = re.compile(r"spare_(\d+)_flop$")
GROUP_CELL = re.compile(r"spare_(\d+)_")
GROUP_TERM = re.compile(r" \( (spare_\d+_[a-z0-9]+) [A-Z_0-9]+ \)")
lines = open(arguments.layout).readlines()


def component(words):
    return len(words) > 3 and words[0] == "-" and words[3] == "+"


def placed(words):
    return len(words) > 6 and component(words)


def group(name):
    cell = GROUP_CELL.match(name)
    return cell.group(1) if cell else None


components = {line.split()[1] for line in lines if component(line.split())}

# Groups or instances to remove
if arguments.instances:
    names = set(arguments.instances)
    missing = [name for name in arguments.instances if name not in components]
    if missing:
        sys.exit(f"FAIL  no component {' '.join(missing)} in {arguments.layout}")
    terms = re.compile(r" \( (" + "|".join(re.escape(name) for name in arguments.instances) + r") [A-Z_0-9]+ \)")
else:
    if arguments.groups:
        first, last = arguments.groups
        gone = {str(number) for number in range(first, last + 1)}
        if not gone:
            sys.exit(f"FAIL  no spare group numbers from {first} to {last}")
        missing = sorted(gone - {group(name) for name in components}, key=int)
        if missing:
            sys.exit(f"FAIL  {len(missing)} of the spare groups {first} to {last} have no instance in "
                     f"{arguments.layout}, such as {' '.join(missing[:5])}")
    else:
        gone = set()
        for line in lines:
            words = line.split()
            if placed(words) and GROUP_FLOP.match(words[1]) and int(words[6]) >= arguments.east_of:
                gone.add(GROUP_FLOP.match(words[1]).group(1))
        if not gone:
            sys.exit(f"FAIL  no spare flop at or east of {arguments.east_of} in {arguments.layout}")
    terms = GROUP_TERM


def removed(name):
    return name in names if arguments.instances else group(name) in gone


# Instances left out, and their terms cut from every net
kept = []
for line in lines:
    words = line.split()
    if component(words) and removed(words[1]):
        continue
    kept.append(terms.sub(lambda term: "" if removed(term.group(1)) else term.group(0), line))

open(arguments.copy, "w").write("".join(kept))
if arguments.instances:
    print(f"{len(names)} instances removed: {' '.join(arguments.instances)}")
else:
    print(f"{len(gone)} spare groups removed: {' '.join(sorted(gone, key=int))}")
