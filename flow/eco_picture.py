"""Draws an ECO's wires over the layout that it started from, in a window, with the spares it used."""
import argparse
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from mask_xor import read_layer_map  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True)
parser.add_argument("--new", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--spares", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

# LAYERS
# Drawn metal and via layers from M1 up, by the kit's layer map.
names = read_layer_map(args.tech)
wiring = {}
for (layer, datatype), (name, purpose) in names.items():
    match = re.fullmatch(r"[MV](\d+)", name)
    if match and int(match.group(1)) >= 1 and purpose == "drawing":
        wiring[name] = (layer, datatype)


def shapes(path, window):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"eco_picture: no cell {args.top} in {path}")
    box = window.to_itype(layout.dbu)
    regions = {}
    for name, (layer, datatype) in wiring.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions[name] = db.Region()
            continue
        region = db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)
        regions[name] = region.merged()
    return regions, layout.dbu


window = db.DBox(*args.window)
old, dbu = shapes(args.old, window)
new, _ = shapes(args.new, window)

# PICTURE LAYOUT
# Old wiring in grey, wires that the ECO added in red, wires that it removed in blue, and the
# spares that it used as yellow frames.
picture = db.Layout()
picture.dbu = dbu
cell = picture.create_cell("eco")
grey = picture.layer(1, 0)
added = picture.layer(2, 0)
removed = picture.layer(3, 0)
spares = picture.layer(4, 0)
frame = picture.layer(5, 0)
added_area = 0.0
removed_area = 0.0
for name in wiring:
    cell.shapes(grey).insert(old[name])
    plus = new[name] - old[name]
    minus = old[name] - new[name]
    cell.shapes(added).insert(plus)
    cell.shapes(removed).insert(minus)
    added_area += plus.area() * dbu * dbu
    removed_area += minus.area() * dbu * dbu
cell.shapes(frame).insert(window.to_itype(dbu))

used = []
with open(args.spares) as handle:
    next(handle)
    for line in handle:
        words = line.split()
        if len(words) >= 6 and words[3] not in used:
            used.append(words[3])
            x, y = float(words[4]), float(words[5])
            cell.shapes(spares).insert(db.DBox(x - 0.35, y - 0.2, x + 0.35, y + 0.2).to_itype(dbu))

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.create_layout(False)
view.active_cellview().layout().assign(picture)
view.active_cellview().cell_name = "eco"
for source, colour, pattern in (("1/0", 0x383838, 0), ("3/0", 0x3a7bff, 0), ("2/0", 0xff3030, 0),
                                ("4/0", 0xffe020, 1), ("5/0", 0x808080, 1)):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    node.width = 2 if source == "4/0" else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(window)
height = int(args.width * window.height() / window.width())
view.save_image(args.out, args.width, height)

# LEGEND
command = ["convert", args.out, "-background", "black", "-gravity", "northwest", "-extent",
           f"{args.width}x{height + 40}", "-font", "DejaVu-Sans", "-pointsize", str(max(10, args.width // 90))]
entries = [("S45 1.1 wiring, M1 to M9", 0x909090), ("added by the ECO", 0xff3030), ("removed by the ECO", 0x3a7bff),
           ("spares used", 0xffe020)]
step = args.width // len(entries)
for index, (label, colour) in enumerate(entries):
    command += ["-fill", f"#{colour:06x}", "-annotate", f"+{index * step + 6}+{height + 10}", label]
command.append(args.out)
subprocess.run(command, check=True)
print(f"eco picture: {len(used)} spares, {added_area:.2f} um2 of wiring added and {removed_area:.2f} um2 removed "
      f"in ({window.left}, {window.bottom}) to ({window.right}, {window.top})")
