import json
import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()

units = ("u_solver", "u_feedback", "u_feedforward", "u_sample_buffer", "u_coefficient_banks", "u_registers")
boxes = {"die": None, "macro": [], "other": [], "spare_group": [], "spare_flop": []}
for unit in units:
    boxes[unit] = []
spare_groups = {}
gate_groups = set()

die = block.getDieArea()
boxes["die"] = [die.xMin() / scale, die.yMin() / scale, die.xMax() / scale, die.yMax() / scale]
for instance in block.getInsts():
    master = instance.getMaster()
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST") or master.isFiller():
        continue
    box = instance.getBBox()
    rectangle = [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]
    if master.isBlock():
        boxes["macro"].append(rectangle)
        continue
    name = instance.getName()
    group = next((unit for unit in units if name.startswith(unit + ".")), "other")
    boxes[group].append(rectangle)
    if name.startswith("spare_flop_"):
        boxes["spare_flop"].append([(rectangle[0] + rectangle[2]) / 2, (rectangle[1] + rectangle[3]) / 2])
    elif name.startswith("spare_"):
        spare_groups.setdefault(name.split("_")[1], []).append(rectangle)
        if not master.getType().startswith("CORE_TIE"):
            gate_groups.add(name.split("_")[1])

# spare group outlines
# groups that hold only the tie cell of some spare flops get no outline
margin = 0.5
for group, members in spare_groups.items():
    if group not in gate_groups:
        continue
    boxes["spare_group"].append([min(box[0] for box in members) - margin, min(box[1] for box in members) - margin,
                                 max(box[2] for box in members) + margin, max(box[3] for box in members) + margin])

with open(sys.argv[2], "w") as handle:
    json.dump(boxes, handle)
print("wrote", sys.argv[2], {key: len(value) for key, value in boxes.items() if key != "die"})
