import argparse
import sys

parser = argparse.ArgumentParser(description="Copy a LEF with every obstruction shape on one layer left out.")
parser.add_argument("lef")
parser.add_argument("copy")
parser.add_argument("--layer", required=True)
arguments = parser.parse_args()

# Inside OBS, a LAYER line opens a layer's shapes and END closes the block
kept = []
inside = skip = False
dropped = 0
for line in open(arguments.lef):
    words = line.split()
    if words[:1] == ["OBS"]:
        inside = True
    if inside and words[:1] == ["LAYER"]:
        skip = len(words) > 1 and words[1] == arguments.layer
    if inside and words[:1] == ["END"]:
        skip = False
    if skip:
        dropped += 1
        continue
    kept.append(line)

if not dropped:
    sys.exit(f"FAIL  no obstruction on {arguments.layer} in {arguments.lef}")
open(arguments.copy, "w").write("".join(kept))
print(f"{arguments.layer}: {dropped} obstruction lines left out")
