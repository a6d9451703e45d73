# Every n-well island of a GDS, partitions included, must hold a well tap:
# klayout -zz -rd gds=FILE.gds -rd report=OUT.txt -r check_wells.py
# The taps are found as instances of the kit's tap cells at any depth, so a
# partition's own taps count for the wells that it draws.
import sys
import pya

NWELL = (1, 0)
TAP_PREFIX = "TAPCELL_ASAP7_75t_"

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
layer = layout.find_layer(*NWELL)
if layer is None:
    print(f"FAIL wells: {gds} has no n-well layer {NWELL[0]}/{NWELL[1]}")
    sys.exit(1)

islands = pya.Region(top.begin_shapes_rec(layer)).merged()
tap_cells = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(TAP_PREFIX)}
taps = pya.Region()
partition_taps = 0
instances = top.begin_instances_rec()
while not instances.at_end():
    element = instances.current_inst_element()
    if element.inst().cell_index in tap_cells:
        taps.insert(element.inst().bbox().transformed(instances.trans()))
        if instances.cell_index() != top.cell_index():
            partition_taps += 1
    instances.next()

untapped = islands.not_interacting(taps)
lines = [f"{gds}: {islands.count()} n-well islands, {taps.count()} taps ({partition_taps} inside partitions)"]
for polygon in list(untapped.each())[:20]:
    box = polygon.bbox()
    lines.append(f"untapped n-well {box.left * layout.dbu:.3f},{box.bottom * layout.dbu:.3f} "
                 f"to {box.right * layout.dbu:.3f},{box.top * layout.dbu:.3f} um")
verdict = "PASS" if untapped.is_empty() and islands.count() > 0 else "FAIL"
lines.append(f"{verdict} wells: {untapped.count()} of {islands.count()} n-well islands reach no tap")
with open(report, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if verdict == "PASS" else 1)
