import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a DEF with its die given another width and height from the same "
                                             "lower left corner, rows, cells and pins left where they are.")
parser.add_argument("layout")
parser.add_argument("copy")
parser.add_argument("--size", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="in microns")
arguments = parser.parse_args()

text = open(arguments.layout).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
dies = re.findall(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", text, re.M)
if not units or len(dies) != 1:
    sys.exit(f"FAIL  {arguments.layout} has no UNITS or not one rectangular DIEAREA")

scale = int(units.group(1))
x0, y0, x1, y1 = (int(value) for value in dies[0])
width, height = (round(size * scale) for size in arguments.size)
resized = f"DIEAREA ( {x0} {y0} ) ( {x0 + width} {y0 + height} ) ;"
text = re.sub(r"^DIEAREA .*;$", resized, text, count=1, flags=re.M)
open(arguments.copy, "w").write(text)
print(f"die {(x1 - x0) / scale:.2f} x {(y1 - y0) / scale:.2f} um made {width / scale:.2f} x {height / scale:.2f} um")
