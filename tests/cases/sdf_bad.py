#!/usr/bin/env python3
# Delay file with one register path that misses

import re
import sys

# Add 12 ns to the net into the D pin of bit 2 of the bucket counter, which counts every clk_adc cycle
EXTRA_NS = 12.0
TARGET = re.compile(r"^(\s*\(INTERCONNECT \S+ u_core\\\.u_capture\\\.bucket\\\[2\\\]\S*\.D )(.*)\)$")

if len(sys.argv) != 3:
    sys.exit("usage: sdf_bad.py SOURCE.sdf TARGET.sdf")
source, target = sys.argv[1:]

changed = []
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        match = TARGET.match(line.rstrip("\n"))
        if match:
            values = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) + EXTRA_NS:.4f}", match.group(2))
            line = f"{match.group(1)}{values})\n"
            changed.append(line.strip())
        writer.write(line)
if len(changed) != 1:
    sys.exit(f"sdf_bad.py: {source} holds {len(changed)} nets into bucket[2].D, expected 1")
print(f"sdf_bad.py: wrote {target} with {changed[0]}")
