import argparse
import re
import sys
import xml.etree.ElementTree as xml

import klayout.db as db


def read_abstract(path, top):
    size = None
    pins = {}
    macro = None
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != top:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin:
                pins[pin].append((layer, tuple(float(word) for word in words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                pin = None
    return size, pins


def read_layer_map(tech):
    # The LEF and DEF layer map of the kit's technology file names the pin and label layers.
    text = xml.parse(tech).getroot().find("reader-options/lefdef/layer-map").text
    layers = {}
    for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        layers[name] = (int(number), int(datatype))
    return layers


def main():
    parser = argparse.ArgumentParser(description="Compare the block's GDS with its abstract.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF and DEF layer map")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    failures = []

    # ABSTRACT
    size, pins = read_abstract(args.lef, args.top)
    if size is None:
        print(f"ERROR HANDOFF gds: no SIZE for {args.top} in {args.lef}")
        return 1
    layers = read_layer_map(args.tech)

    # LAYOUT
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"ERROR HANDOFF gds: top cells {tops}, expected {args.top} alone")
        return 1
    top = layout.top_cell()
    scale = round(1 / layout.dbu)
    print(f"gds: top {top.name}, {len(list(top.each_child_cell()))} child cells, "
          f"database unit {layout.dbu} um")

    # OUTLINE
    bbox = top.dbbox()
    outline = (bbox.left, bbox.bottom, bbox.right, bbox.top)
    expected = (0.0, 0.0, size[0], size[1])
    if any(abs(a - b) > layout.dbu for a, b in zip(outline, expected)):
        failures.append(f"top cell extent {outline} against LEF SIZE {size[0]} BY {size[1]}")
    die = top.dbbox_per_layer(layout.layer(*layers["DIEAREA"]))
    if die.empty() or abs(die.width() - size[0]) > layout.dbu or abs(die.height() - size[1]) > layout.dbu:
        failures.append(f"die area {die} against LEF SIZE {size[0]} BY {size[1]}")
    print(f"gds: extent {bbox.width():.3f} x {bbox.height():.3f} um, LEF SIZE {size[0]} BY {size[1]}")

    # PIN SHAPES
    # Every rectangle of the abstract's pins must be a pin shape of the same layer in the layout,
    # and the layout may have no other.
    for layer_name in sorted({layer for shapes in pins.values() for layer, _ in shapes}):
        wanted = {tuple(round(value * scale) for value in rect)
                  for shapes in pins.values() for layer, rect in shapes if layer == layer_name}
        index = layout.layer(*layers[f"{layer_name}.PIN"])
        found = set()
        for shape in top.shapes(index).each():
            box = shape.bbox()
            found.add((box.left, box.bottom, box.right, box.top))
        if wanted != found:
            failures.append(f"{layer_name} pin shapes: {len(wanted - found)} of the LEF's missing, "
                            f"{len(found - wanted)} extra")
        print(f"gds: {layer_name} {len(found)} pin shapes against {len(wanted)} in the LEF")

    # PIN LABELS
    # Every pin needs a label of its name inside one of its own rectangles.
    labels = {}
    for layer_name in {layer for shapes in pins.values() for layer, _ in shapes}:
        index = layout.layer(*layers[f"{layer_name}.LABEL"])
        for shape in top.shapes(index).each():
            if shape.is_text():
                point = shape.text.trans.disp
                labels.setdefault(shape.text.string, []).append((layer_name, point.x, point.y))
    for name, shapes in pins.items():
        placed = False
        for layer, x, y in labels.get(name, []):
            for rect_layer, rect in shapes:
                x1, y1, x2, y2 = (round(value * scale) for value in rect)
                if rect_layer == layer and x1 <= x <= x2 and y1 <= y <= y2:
                    placed = True
        if not placed:
            failures.append(f"pin {name} has no label on its own shape")
    extra = sorted(set(labels) - set(pins))
    if extra:
        failures.append(f"{len(extra)} labels name no pin, first {extra[0]}")
    print(f"gds: {sum(len(points) for points in labels.values())} pin labels for {len(pins)} pins")

    # RESULT
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if failures:
        print(f"ERROR HANDOFF gds: {len(failures)} failures")
        return 1
    print("handoff gds: ok")
    return 0


if __name__ == "__main__":
    sys.exit(main())
