import json
import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()

units = ("u_solver", "u_feedback", "u_feedforward", "u_sample_buffer", "u_coefficient_banks", "u_registers")
boxes = {"die": None, "macro": [], "other": []}
for unit in units:
    boxes[unit] = []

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

with open(sys.argv[2], "w") as handle:
    json.dump(boxes, handle)
print("wrote", sys.argv[2], {key: len(value) for key, value in boxes.items() if key != "die"})
