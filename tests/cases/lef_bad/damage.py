#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")
out = []
pin = None
layer = None
dropped_strap = False
for line in lines:
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["OBS"]:
        pin = "OBS"
    elif words[:1] == ["LAYER"]:
        layer = words[1]

    # one sample pin moved by two tracks along the south edge
    if pin == "smp_data[3]" and words[:1] == ["RECT"]:
        x0, y0, x1, y1 = (float(value) for value in words[1:5])
        line = f"        RECT  {x0 + 0.192:g} {y0:g} {x1 + 0.192:g} {y1:g} ;"

    # one VDD strap left out
    if pin == "VDD" and words[:1] == ["RECT"] and not dropped_strap:
        dropped_strap = True
        continue

    # M3 obstruction short of the north edge, and M6 blocked over the lane
    if pin == "OBS" and layer == "M3" and words[:1] == ["RECT"]:
        x0, y0, x1, y1 = (float(value) for value in words[1:5])
        line = f"     RECT  {x0:g} {y0:g} {x1:g} {y1 - 20:g} ;"
    if pin == "OBS" and words == ["END"]:
        out.append("    LAYER M6 ;")
        out.append("     RECT  0 0 40 40 ;")
        pin = None
    out.append(line)

open(target, "w").write("\n".join(out))
