# A top with one partition whose second n-well strip has no tap, for the
# wells check to reject: klayout -zz -rd gds=OUT.gds -r make_bad.py
import pya

layout = pya.Layout()
layout.dbu = 0.00025
nwell = layout.layer(1, 0)
um = lambda value: int(round(value / layout.dbu))

tap = layout.create_cell("TAPCELL_ASAP7_75t_R")
tap.shapes(nwell).insert(pya.Box(0, 0, um(0.216), um(0.27)))

partition = layout.create_cell("mlse_lane")
partition.shapes(nwell).insert(pya.Box(0, 0, um(20.0), um(0.27)))
partition.shapes(nwell).insert(pya.Box(0, um(1.08), um(20.0), um(1.35)))
partition.insert(pya.CellInstArray(tap.cell_index(), pya.Trans(um(5.0), 0)))

top = layout.create_cell("mlse_monitor")
top.shapes(nwell).insert(pya.Box(um(30.0), 0, um(40.0), um(0.27)))
top.insert(pya.CellInstArray(tap.cell_index(), pya.Trans(um(32.0), 0)))
top.insert(pya.CellInstArray(partition.cell_index(), pya.Trans(0, 0)))
layout.write(gds)
