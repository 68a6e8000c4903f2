"""Draws a placed DEF with the macros, the spare cells and each unit's cells in colours of their own."""
import argparse
import re
import subprocess

import klayout.db as db
import klayout.lay as lay

# UNITS
# Registers keep their unit's name; gates that synthesis named only by number stay grey.
GROUPS = [
    ("lanes", ("u_rx_lane",), 0x4a90d9),
    ("deskew, gearbox", ("u_deskew", "u_gearbox"), 0x2cb5a0),
    ("compare", ("u_compare",), 0xe8c547),
    ("pass sequencer", ("u_pass_seq",), 0xd97b29),
    ("hash, profiles", ("u_hash_issue", "u_profile_table"), 0xa86fd4),
    ("admit, reorder", ("u_admit", "u_rob"), 0x7fc241),
    ("TX, ring, config", ("u_tx_", "u_ring_node", "u_config"), 0x9c9c3a),
    ("other gates", (), 0x5a5a5a),
    ("spare cells", ("spare_",), 0xff2a2a),
    ("lockup latches", ("scan_lockup_",), 0xffffff),
]
MACRO_COLOUR = 0xc8c8c8

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=2400)
args = parser.parse_args()

# CELL SIZES
sizes = {}
for path in args.lef:
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

# PLACEMENT
text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
placed = re.findall(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(GROUPS)}
macro_layer = layout.layer(100, 0)
outline_layer = layout.layer(101, 0)
top.shapes(outline_layer).insert(db.DBox(*die))

counts = {}
for name, master, x, y, orient in placed:
    if master not in sizes or master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    box = db.DBox(float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height)
    if master.startswith("fake"):
        top.shapes(macro_layer).insert(box)
        continue
    group = "other gates"
    plain = name.replace("\\", "")
    for label, prefixes, _ in GROUPS:
        if prefixes and plain.startswith(prefixes):
            group = label
    top.shapes(layers[group]).insert(box)
    counts[group] = counts.get(group, 0) + 1

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "floorplan"
for (label, _, colour) in GROUPS:
    node = lay.LayerPropertiesNode()
    node.source = f"{list(layers).index(label) + 1}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.name = label
    view.insert_layer(view.end_layers(), node)
for source, colour, pattern in (("100/0", MACRO_COLOUR, 5), ("101/0", 0x808080, 1)):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = 0xffffff if source == "100/0" else colour
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(db.DBox(die[0] - 1, die[1] - 1, die[2] + 1, die[3] + 1))
height = int(args.width * (die[3] - die[1] + 2) / (die[2] - die[0] + 2))
view.save_image(args.out, args.width, height)

# LEGEND
# A strip under the picture names each colour, written by ImageMagick.
entries = GROUPS + [("macros (hatched)", (), MACRO_COLOUR)]
command = ["convert", args.out, "-background", "black", "-gravity", "northwest", "-extent", f"{args.width}x{height + 40}",
           "-font", "DejaVu-Sans", "-pointsize", str(max(10, args.width // 110))]
step = args.width // len(entries)
for index, (label, _, colour) in enumerate(entries):
    command += ["-fill", f"#{colour:06x}", "-annotate", f"+{index * step + 6}+{height + 10}", label]
command.append(args.out)
subprocess.run(command, check=True)
for label, _, colour in GROUPS:
    print(f"floorplan picture: {label} #{colour:06x}, {counts.get(label, 0)} cells")
