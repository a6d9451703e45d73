#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance fitted to an extraction.

Usage: fit_wire_rc.py lengths.csv totals.csv
The lengths come from wire_lengths.tcl and the totals from spef_totals.py
(SPEF in pF and ohm). Values print in the units of set_layer_rc on ASAP7
(kohm/um and fF/um), next to the whole-net averages for set_wire_rc.
"""
import sys

import numpy as np
import pandas as pd

lengths = pd.read_csv(sys.argv[1])
totals = pd.read_csv(sys.argv[2])
nets = lengths.merge(totals, on="net")
metals = ["M2", "M3", "M4", "M5", "M6", "M7"]
cuts = ["V1", "V2", "V3", "V4", "V5", "V6"]
print(f"{len(nets)} of {len(lengths)} routed nets found in the extraction")

for kind in ("signal", "clock"):
    group = nets[(nets.type == kind) & (nets[metals].sum(axis=1) > 1.0)]
    wire = group[metals].to_numpy()
    cap = group["cap"].to_numpy() * 1e3
    res = group["res"].to_numpy()
    length = wire.sum()
    print(f"\n{kind}: {len(group)} nets, {length:,.0f} um of wire, "
          f"coupling {group['coupling'].sum() * 1e3 / cap.sum():.0%} of the capacitance")
    print(f"  whole-net average: {res.sum() / length * 1e-3:.3E} kohm/um, {cap.sum() / length:.3E} fF/um")
    used = [index for index in range(len(metals)) if wire[:, index].sum() > 100.0]
    fitted_cap, *_ = np.linalg.lstsq(wire[:, used], cap, rcond=None)
    both = np.hstack([wire[:, used], group[cuts].to_numpy()])
    fitted_res, *_ = np.linalg.lstsq(both, res, rcond=None)
    for position, index in enumerate(used):
        print(f"  {metals[index]}: {fitted_res[position] * 1e-3:.3E} kohm/um, {fitted_cap[position]:.3E} fF/um, "
              f"{wire[:, index].sum():,.0f} um")
    for position, cut in enumerate(cuts):
        print(f"  {cut}: {fitted_res[len(used) + position]:.1f} ohm a cut")
