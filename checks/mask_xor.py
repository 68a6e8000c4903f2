#!/usr/bin/env python3
import argparse
import collections
import csv
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers are named from the technology file that the GDS step reads, and from the layer
# properties file that it points to. A layer is an interconnect layer when its name is M or V
# followed by a number of 1 or more (or Pad). Every other named layer lies below M1 and is a base
# layer: wells, fins, gate, gate cut, active, selects, threshold implants, LIG, LISD, V0, the cell
# boundary and the die area.
INTERCONNECT = re.compile(r"(?:[MV]([0-9]+)|Pad)$")
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}
LEFDEF_PURPOSES = {"PIN": "pin", "LABEL": "label"}

# Drawn marker layers that no mask is made from
MARKERS = {"BOUNDARY", "DIEAREA", "Die Area", "TEXT", "SRAMDRC"}

# Tiles of 20 um kept the peak memory lowest at the same run time as larger ones.
TILE_SIZE = 20.0


class CheckError(Exception):
    pass


def read_layer_map(technology_path):
    try:
        technology = ElementTree.parse(technology_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"layer map {technology_path} unreadable: {error}")
    names = {}

    # LEF/DEF layer map of the technology file
    for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'",
                                            technology.findtext("reader-options/lefdef/layer-map") or ""):
        stem, _, suffix = name.partition(".")
        names[(int(layer), int(datatype))] = (stem, LEFDEF_PURPOSES.get(suffix, "drawing"))

    # Layer properties, which take precedence where they give a name
    properties_name = technology.findtext("layer-properties_file")
    if not properties_name:
        raise CheckError(f"layer map {technology_path} names no layer properties file")
    properties_path = os.path.join(os.path.dirname(technology_path), properties_name)
    try:
        properties = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"layer properties {properties_path} unreadable: {error}")
    for entry in properties.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        words = re.sub(r"^\s*\d+\s*/\s*\d+", "", entry.findtext("name") or "").split()
        if not source or not words:
            continue
        purpose = "drawing"
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            purpose = words.pop().lower()
        names[(int(source.group(1)), int(source.group(2)))] = (" ".join(words), purpose)

    if ("M1", "drawing") not in names.values():
        raise CheckError(f"layer map {technology_path} has no drawn M1")
    return names


def classify(names, key):
    if key not in names:
        # An unmapped layer cannot be placed above M1, so it is taken as a base mask.
        return f"{key[0]}/{key[1]}", "unmapped", True, True
    name, purpose = names[key]
    interconnect = INTERCONNECT.match(name)
    base = not interconnect or (interconnect.group(1) is not None and int(interconnect.group(1)) == 0)
    mask = purpose == "drawing" and name not in MARKERS
    return name, purpose, base, mask


def digest(path):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_top(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path} unreadable: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path} has no cell {top_name}")
    return layout, top


def layer_map_of(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def shapes(layout, top, index, flags):
    iterator = db.RecursiveShapeIterator(layout, top, index)
    iterator.shape_flags = flags
    return iterator


def flat_texts(layout, top, index):
    texts = collections.Counter()
    if index is None:
        return texts
    iterator = shapes(layout, top, index, db.Shapes.STexts)
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return texts


def compare(arguments, names):
    old_layout, old_top = read_top(arguments.old, arguments.top)
    new_layout, new_top = read_top(arguments.new, arguments.top)
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        raise CheckError(f"database units differ: {old_layout.dbu} and {new_layout.dbu} um")
    old_layers = layer_map_of(old_layout)
    new_layers = layer_map_of(new_layout)
    keys = sorted(set(old_layers) | set(new_layers))

    # XOR OF EVERY LAYER, TILED
    # A layer missing from one file is compared against an empty layer of that file.
    processor = db.TilingProcessor()
    processor.threads = arguments.threads
    processor.tile_size(TILE_SIZE, TILE_SIZE)
    processor.dbu = old_layout.dbu
    results = {}
    for number, key in enumerate(keys):
        old_index = old_layers.get(key)
        if old_index is None:
            old_index = old_layout.layer(*key)
        new_index = new_layers.get(key)
        if new_index is None:
            new_index = new_layout.layer(*key)
        processor.input(f"old{number}", shapes(old_layout, old_top, old_index, db.Shapes.SRegions))
        processor.input(f"new{number}", shapes(new_layout, new_top, new_index, db.Shapes.SRegions))
        results[key] = db.Region()
        processor.output(f"xor{number}", results[key])
        processor.queue(f"_output(xor{number}, old{number} ^ new{number})")
    processor.execute("mask XOR")

    # Tiles cut the XOR at their edges, so the pieces are merged again before they are counted.
    rows = []
    area_scale = old_layout.dbu ** 2
    for key in keys:
        name, purpose, base, mask = classify(names, key)
        merged = results[key].merged()
        rows.append({"name": name, "key": key, "purpose": purpose, "base": base, "mask": mask,
                     "area": merged.area() * area_scale, "shapes": merged.count()})

    # TEXTS
    text_rows = []
    for key in keys:
        old_texts = flat_texts(old_layout, old_top, old_layers.get(key))
        new_texts = flat_texts(new_layout, new_top, new_layers.get(key))
        if old_texts or new_texts:
            name, _, base, _ = classify(names, key)
            changed = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
            text_rows.append({"name": name, "key": key, "base": base, "old": sum(old_texts.values()),
                              "new": sum(new_texts.values()), "changed": changed})
    return rows, text_rows


def write_report(path, rows, text_rows, masks_changed):
    with open(path, "w", newline="") as report:
        table = csv.writer(report)
        table.writerow(["Layer", "GDS", "Purpose", "Base", "Mask", "XOR area (um2)", "XOR shapes"])
        for row in rows:
            table.writerow([row["name"], "%d/%d" % row["key"], row["purpose"], "yes" if row["base"] else "no",
                            "yes" if row["mask"] else "no", "%.6f" % row["area"], row["shapes"]])
        for row in text_rows:
            table.writerow([row["name"], "%d/%d" % row["key"], "text", "yes" if row["base"] else "no", "no", "",
                            row["changed"]])
        table.writerow(["Masks changed (drawn mask layers with XOR area, each name once)", "", "", "",
                        len(masks_changed), "", ""])


def move_instance(arguments):
    layout, top = read_top(arguments.old, arguments.top)
    shift = round(arguments.move_x / layout.dbu)
    if abs(shift * layout.dbu - arguments.move_x) > 1e-9 or shift == 0:
        raise CheckError(f"{arguments.move_x} um is no whole number of database units ({layout.dbu} um)")

    # The instance of the cell nearest the origin, lowest row first, is moved.
    candidates = [instance for instance in top.each_inst()
                  if instance.cell.name == arguments.move_cell and not instance.is_regular_array()]
    if not candidates:
        raise CheckError(f"no instance of {arguments.move_cell} in {arguments.top}")
    instance = min(candidates, key=lambda candidate: (candidate.trans.disp.y, candidate.trans.disp.x))
    before = instance.dcplx_trans.disp
    instance.transform(db.Trans(shift, 0))

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    os.makedirs(os.path.dirname(os.path.abspath(arguments.moved_copy)), exist_ok=True)
    layout.write(arguments.moved_copy, options)
    print(f"mask_xor: {arguments.move_cell} of {len(candidates)} instances moved from ({before.x:.3f}, {before.y:.3f}) "
          f"by {arguments.move_x} um in x, written to {arguments.moved_copy}")


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer with an XOR of the flat top cell.")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", help="CSV table of the layers")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--tech", help="technology file of the GDS step, by default the ASAP7 one under $FLOW_HOME")
    parser.add_argument("--move-cell", help="write a copy of --old with one instance of this cell moved, and stop")
    parser.add_argument("--move-x", type=float, default=0.054, help="move in x, um")
    parser.add_argument("--moved-copy", help="GDS file of the moved copy")
    arguments = parser.parse_args()

    try:
        if arguments.move_cell:
            if not arguments.moved_copy:
                raise CheckError("--move-cell needs --moved-copy")
            move_instance(arguments)
            return 0
        if not arguments.new or not arguments.out:
            raise CheckError("--new and --out are needed")
        technology = arguments.tech
        if not technology:
            if not os.environ.get("FLOW_HOME"):
                raise CheckError("FLOW_HOME is not set and no --tech is given")
            technology = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt")
        names = read_layer_map(technology)

        print(f"mask_xor: {arguments.old} against {arguments.new}, top {arguments.top}, layer map {technology}. "
              "A mask is a drawn layer other than a marker (boundary, die area, text, SRAM DRC), counted once by "
              "name when its XOR area is above zero. Base layers are every named layer except M1 and up, V1 and "
              "up and Pad. Texts are compared by string and position and are no mask change.", flush=True)
        # A layout rewritten while it is read gives a table of neither version, so both files are
        # hashed before and after.
        digests = [digest(arguments.old), digest(arguments.new)]
        print(f"mask_xor: SHA-256 old {digests[0]}, new {digests[1]}", flush=True)
        rows, text_rows = compare(arguments, names)
        if [digest(arguments.old), digest(arguments.new)] != digests:
            raise CheckError("a GDS file changed during the comparison")
    except CheckError as error:
        print(f"mask_xor: FAIL error: {error}")
        return 1

    # VERDICT
    changed = [row for row in rows if row["area"] > 0 or row["shapes"] > 0]
    masks_changed = sorted({row["name"] for row in changed if row["mask"]})
    base_changed = [row for row in changed if row["base"]]
    texts_changed = [row for row in text_rows if row["changed"]]
    write_report(arguments.out, rows, text_rows, masks_changed)

    print(f"{'layer':<10} {'gds':>7} {'purpose':<9} {'base':<4} {'mask':<4} {'xor um2':>14} {'xor shapes':>10}")
    for row in rows:
        print(f"{row['name']:<10} {'%d/%d' % row['key']:>7} {row['purpose']:<9} {'yes' if row['base'] else 'no':<4} "
              f"{'yes' if row['mask'] else 'no':<4} {row['area']:>14.6f} {row['shapes']:>10}")
    for row in text_rows:
        print(f"{row['name']:<10} {'%d/%d' % row['key']:>7} {'text':<9} {'yes' if row['base'] else 'no':<4} {'no':<4} "
              f"{'':>14} {row['changed']:>10}  ({row['old']} old, {row['new']} new)")
    print(f"mask_xor: {len(rows)} layers compared, {len(changed)} differ, {len(masks_changed)} masks changed"
          + (f" ({', '.join(masks_changed)})" if masks_changed else "")
          + f", {len(texts_changed)} text layers differ, table in {arguments.out}")

    if base_changed:
        listed = ", ".join(f"{row['name']} {row['key'][0]}/{row['key'][1]}" for row in base_changed)
        print(f"mask_xor: FAIL base layers differ: {listed}")
        return 1
    print(f"mask_xor: PASS no base layer differs, {len(masks_changed)} masks changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
