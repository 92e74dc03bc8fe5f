import argparse
import sys

parser = argparse.ArgumentParser(description="Copy an SDC with the maximum input delay of one port raised by a "
                                             "fixed amount.")
parser.add_argument("sdc")
parser.add_argument("copy")
parser.add_argument("--port", required=True)
parser.add_argument("--amount", type=float, required=True, help="in the SDC's time unit")
arguments = parser.parse_args()

# The delay is the command's first argument, and the line is written again with single spaces
target = f"-max [get_ports {{{arguments.port}}}]"
lines = []
raised = 0
for line in open(arguments.sdc):
    words = line.split()
    if words[:1] == ["set_input_delay"] and target in line:
        words[1] = f"{float(words[1]) + arguments.amount:.6f}"
        line = " ".join(words) + "\n"
        raised += 1
    lines.append(line)

if not raised:
    sys.exit(f"FAIL  no maximum input delay on {arguments.port} in {arguments.sdc}")
open(arguments.copy, "w").write("".join(lines))
print(f"{arguments.port}: {raised} maximum input delays raised by {arguments.amount:g}")
