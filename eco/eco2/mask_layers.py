# mask_layers.py BASE.gds ECO.gds REPORT: the layers whose shapes differ between two GDS files of the block. The top
# cell's own shapes are compared layer by layer, its instances (cells and via cells) by cell, place and orientation,
# and every cell below it by its shapes, so that a layer differs when any shape on it would differ after flattening.
import collections
import sys

import klayout.db as db

base_path, eco_path, report_path = sys.argv[1:4]

# names of the kit's layers, as the platform's layer map gives them
NAMES = {
    (100, 0): "BOUNDARY", (7, 0): "GATE", (101, 0): "COMP", (235, 0): "DIEAREA", (18, 0): "V0", (29, 0): "V0.LABEL",
}
for number, metal in zip((19, 20, 30, 40, 50, 60, 70, 80, 90), range(1, 10)):
    NAMES[(number, 0)] = f"M{metal}"
    NAMES[(number, 2)] = f"M{metal}.LABEL"
    NAMES[(number, 251)] = f"M{metal}.PIN"
for number, via in zip((21, 25, 35, 45, 55, 65, 75, 85, 95), range(1, 10)):
    NAMES[(number, 0)] = f"V{via}"


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"mask_layers: {path} has {len(tops)} top cells")
    return layout, tops[0]


def shapes_by_layer(layout, cell):
    result = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        items = collections.Counter(str(shape) for shape in cell.shapes(index).each())
        if items:
            result[(info.layer, info.datatype)] = items
    return result


def instances(layout, cell):
    return collections.Counter(f"{layout.cell(inst.cell_index).name} {inst.cell_inst}" for inst in cell.each_inst())


def layers_of(layout, cell_index, cache):
    if cell_index not in cache:
        cell = layout.cell(cell_index)
        found = set(shapes_by_layer(layout, cell))
        for child in cell.each_child_cell():
            found |= layers_of(layout, child, cache)
        cache[cell_index] = found
    return cache[cell_index]


base, base_top = load(base_path)
eco, eco_top = load(eco_path)
if abs(base.dbu - eco.dbu) > 1e-12:
    sys.exit(f"mask_layers: database units differ ({base.dbu} and {eco.dbu})")

differ = collections.defaultdict(list)

# the top cell's own shapes
base_shapes = shapes_by_layer(base, base_top)
eco_shapes = shapes_by_layer(eco, eco_top)
for key in set(base_shapes) | set(eco_shapes):
    before = base_shapes.get(key, collections.Counter())
    after = eco_shapes.get(key, collections.Counter())
    if before != after:
        removed = sum((before - after).values())
        added = sum((after - before).values())
        differ[key].append(f"top cell: {removed} shapes removed, {added} added")

# the cells below the top, by name
base_cells = {cell.name: cell for cell in base.each_cell() if cell.cell_index() != base_top.cell_index()}
eco_cells = {cell.name: cell for cell in eco.each_cell() if cell.cell_index() != eco_top.cell_index()}
for name in set(base_cells) & set(eco_cells):
    before = shapes_by_layer(base, base_cells[name])
    after = shapes_by_layer(eco, eco_cells[name])
    for key in set(before) | set(after):
        if before.get(key) != after.get(key):
            differ[key].append(f"cell {name} drawn differently")

# the top cell's instances: an instance that is new or gone changes every layer its cell reaches
base_insts = instances(base, base_top)
eco_insts = instances(eco, eco_top)
caches = ({}, {})
changed = collections.Counter()
for which, (layout, cells, extra) in enumerate(((base, base_cells, base_insts - eco_insts),
                                                (eco, eco_cells, eco_insts - base_insts))):
    for text, count in extra.items():
        name = text.split(" ", 1)[0]
        for key in layers_of(layout, cells[name].cell_index(), caches[which]):
            changed[(key, name)] += count
for (key, name), count in sorted(changed.items()):
    differ[key].append(f"{count} instances of {name} placed or removed")

all_layers = set()
for layout in (base, eco):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        all_layers.add((info.layer, info.datatype))

lines = [f"base {base_path}", f"change {eco_path}", "layer name verdict detail"]
for key in sorted(all_layers):
    name = NAMES.get(key, "-")
    if key in differ:
        lines.append(f"{key[0]}/{key[1]} {name} differs {'; '.join(differ[key][:6])}")
    else:
        lines.append(f"{key[0]}/{key[1]} {name} same")
names = [NAMES.get(key, f"{key[0]}/{key[1]}") for key in sorted(differ)]
lines.append(f"layers that differ: {len(names)} ({', '.join(names) if names else 'none'})")
with open(report_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
