#!/usr/bin/env python3
"""Total capacitance, coupling capacitance and resistance of each net of a SPEF."""
import csv
import sys

spef_path, out_path = sys.argv[1:3]
names = {}
nets = {}
net = None
section = None
in_name_map = False
with open(spef_path) as spef:
    for line in spef:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "*NAME_MAP":
            in_name_map = True
            continue
        if in_name_map:
            if fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
                continue
            in_name_map = False
        if fields[0] == "*D_NET":
            net = names.get(fields[1], fields[1]).replace("\\", "")
            nets[net] = {"cap": float(fields[2]), "coupling": 0.0, "res": 0.0}
        elif fields[0] in ("*CONN", "*CAP", "*RES"):
            section = fields[0]
        elif fields[0] == "*END":
            net = section = None
        elif net and section == "*CAP" and len(fields) == 4:
            nets[net]["coupling"] += float(fields[3])
        elif net and section == "*RES" and len(fields) >= 4:
            nets[net]["res"] += float(fields[3])

with open(out_path, "w", newline="") as out:
    writer = csv.writer(out)
    writer.writerow(["net", "cap", "coupling", "res"])
    for name, totals in nets.items():
        writer.writerow([name, totals["cap"], totals["coupling"], totals["res"]])
