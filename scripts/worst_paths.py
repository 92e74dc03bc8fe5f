#!/usr/bin/env python3
"""Lists the worst paths of a sign-off timing report (setup.rpt or hold.rpt) for a run record."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--count", type=int, default=5)
arguments = parser.parse_args()

try:
    text = open(arguments.report).read()
except OSError as error:
    sys.exit(f"worst_paths: {error}")

paths = []
for block in re.split(r"\n(?=Startpoint: )", text):
    start = re.search(r"^Startpoint: (\S+)", block, re.M)
    end = re.search(r"^Endpoint: (\S+)", block, re.M)
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    if start and end and slack:
        paths.append((float(slack.group(1)), start.group(1), end.group(1)))
    elif start:
        sys.exit(f"worst_paths: a path from {start.group(1)} in {arguments.report} has no end or slack")
if not paths:
    sys.exit(f"worst_paths: no path in {arguments.report}")

for slack, start, end in sorted(paths)[:arguments.count]:
    print(f"{slack:8.3f}  {start}  ->  {end}")
