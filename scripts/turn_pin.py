import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a DEF with one pin placed in another orientation and its "
                                             "shapes drawn where they were.")
parser.add_argument("layout")
parser.add_argument("copy")
parser.add_argument("--pin", required=True)
parser.add_argument("--orientation", required=True, choices=["N", "S", "E", "W", "FN", "FS", "FE", "FW"])
parser.add_argument("--offset", type=int, nargs=2, default=(0, 0), metavar=("DX", "DY"),
                    help="moves the placement point, in DEF units, so that the shapes are no longer centred on it")
parser.add_argument("--label", help="the orientation written into the copy, if not the one the shapes are drawn for")
arguments = parser.parse_args()

# Inverse of each orientation, from drawn offsets back to the pin's own coordinates
INVERSE = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x),
    "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
    "FW": lambda x, y: (y, x),
}

text = open(arguments.layout).read()
entry = re.search(rf"^    - {re.escape(arguments.pin)} \+ NET .*?;\n", text, re.S | re.M)
if not entry:
    sys.exit(f"turn_pin: no pin {arguments.pin}")
body = entry.group(0)
place = re.findall(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", body)
if len(place) != 1 or place[0][3] != "N":
    sys.exit(f"turn_pin: {arguments.pin} is not one port placed N")
kind, x, y, _ = place[0]
dx, dy = arguments.offset
turn = INVERSE[arguments.orientation]


def redraw(match):
    # the shape's corners relative to the new point, then into the pin's own coordinates
    x0, y0, x1, y1 = (int(value) for value in match.groups()[1:])
    ax, ay = turn(x0 - dx, y0 - dy)
    bx, by = turn(x1 - dx, y1 - dy)
    return f"+ LAYER {match.group(1)} ( {min(ax, bx)} {min(ay, by)} ) ( {max(ax, bx)} {max(ay, by)} )"


turned = re.sub(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", redraw, body)
label = arguments.label or arguments.orientation
turned = re.sub(r"\+ (FIXED|PLACED) \( -?\d+ -?\d+ \) \w+",
                f"+ {kind} ( {int(x) + dx} {int(y) + dy} ) {label}", turned)
open(arguments.copy, "w").write(text[:entry.start()] + turned + text[entry.end():])
print(f"{arguments.pin}: placed {label} at ( {int(x) + dx} {int(y) + dy} ), shapes drawn for {arguments.orientation}")
