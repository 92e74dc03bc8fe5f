#!/usr/bin/env python3
"""Puts the new wiring of the ECO's nets into the edited layout, whose other nets keep stepping A's wires."""
import argparse
import re
import sys


def net_entries(path):
    """Returns the DEF's lines and the NETS entries as name -> (first line, last line, text)."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next((i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        sys.exit(f"FAIL  {path} has no NETS section")
    entries = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s*- (\S+)", lines[index])
        if not match:
            sys.exit(f"FAIL  {path} line {index + 1} does not start a net: {lines[index].strip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                sys.exit(f"FAIL  {path} net {match.group(1)} has no end")
        entries[match.group(1).replace("\\", "")] = (first, index, "".join(lines[first:index + 1]))
        index += 1
    return lines, entries


def connections(text):
    """The pin list of a net entry, before its first property."""
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True, help="DEF after the netlist edit, changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch copy with the changed nets routed")
    parser.add_argument("--nets", required=True, help="file of the nets routed in the scratch copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip().replace("\\", "") for line in handle if line.strip()]
    if not names:
        sys.exit("FAIL  no nets to splice")
    lines, edited = net_entries(args.edited)
    _, routed = net_entries(args.routed)

    replace = {}
    for name in names:
        if name not in edited or name not in routed:
            sys.exit(f"FAIL  net {name} is missing from the {'edited' if name not in edited else 'routed'} DEF")
        if connections(edited[name][2]) != connections(routed[name][2]):
            sys.exit(f"FAIL  net {name} has other pins in the routed copy")
        if "+ ROUTED" not in routed[name][2] and len(connections(routed[name][2])) > 1:
            sys.exit(f"FAIL  net {name} is not routed in the routed copy")
        first, last, _ = edited[name]
        replace[first] = (last, routed[name][2])

    out = []
    index = 0
    while index < len(lines):
        if index in replace:
            last, text = replace[index]
            out.append(text)
            index = last + 1
        else:
            out.append(lines[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"PASS  {len(replace)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
