# mask_layers.py BASE.gds ECO.gds REPORT: the layers whose shapes differ between two GDS files of the block, compared
# layer by layer on the flattened top cell with hierarchical XOR. Text layers are compared like any other.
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


base, base_top = load(base_path)
eco, eco_top = load(eco_path)
if abs(base.dbu - eco.dbu) > 1e-12:
    sys.exit(f"mask_layers: database units differ ({base.dbu} and {eco.dbu})")

layers = {}
for layout, which in ((base, 0), (eco, 1)):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.setdefault((info.layer, info.datatype), [None, None])[which] = index

store = db.DeepShapeStore()
lines = [f"base {base_path}", f"change {eco_path}", "layer name shapes_base shapes_change xor_area_um2 verdict"]
differ = []
for key in sorted(layers):
    base_index, eco_index = layers[key]
    base_region = db.Region(base_top.begin_shapes_rec(base_index), store) if base_index is not None else db.Region()
    eco_region = db.Region(eco_top.begin_shapes_rec(eco_index), store) if eco_index is not None else db.Region()
    base_count = base_region.count() if base_index is not None else 0
    eco_count = eco_region.count() if eco_index is not None else 0
    xor = base_region ^ eco_region
    area = xor.area() * base.dbu * base.dbu
    # text shapes carry no area, so labels are compared as sets of strings and places
    texts = []
    for layout, top, index in ((base, base_top, base_index), (eco, eco_top, eco_index)):
        found = set()
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                shape = shapes.shape()
                if shape.is_text():
                    text = shape.text.transformed(shapes.trans())
                    found.add((text.string, text.x, text.y))
                shapes.next()
        texts.append(found)
    same = xor.is_empty() and texts[0] == texts[1]
    name = NAMES.get(key, "")
    lines.append(f"{key[0]}/{key[1]} {name or '-'} {base_count} {eco_count} {area:.4f} {'same' if same else 'differs'}")
    if not same:
        differ.append(name or f"{key[0]}/{key[1]}")

lines.append(f"layers that differ: {len(differ)} ({', '.join(differ) if differ else 'none'})")
with open(report_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
