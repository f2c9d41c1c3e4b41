import json
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()

added = set()
removed = []
for record in sys.argv[3:]:
    for line in open(record):
        words = line.split()
        if words and words[0] == "added":
            added.add(words[1])
        elif words and words[0] == "removed":
            removed.append([float(words[3]), float(words[4])])

boxes = {"die": None, "macro": [], "other": [], "added": [], "removed": removed}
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
    elif instance.getName() in added:
        boxes["added"].append(rectangle)
    else:
        boxes["other"].append(rectangle)

missing = len(added) - len(boxes["added"])
if missing:
    sys.exit(f"{missing} added cells are not in {sys.argv[1]}")
with open(sys.argv[2], "w") as handle:
    json.dump(boxes, handle)
print("wrote", sys.argv[2], {key: len(value) for key, value in boxes.items() if key != "die"})
