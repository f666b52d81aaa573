import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as tree

import klayout.db as db


def fail(message):
    print(f"MASKS FAIL  {message}")
    sys.exit(1)


def layer_spec(text):
    match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", text)
    if not match:
        fail(f"layer {text!r} is not LAYER/DATATYPE")
    return int(match.group(1)), int(match.group(2))


# names from the layer properties file, then from the LEF/DEF layer map of the technology file
def read_names(lyt):
    try:
        technology = tree.parse(lyt).getroot()
        lyp = os.path.join(os.path.dirname(lyt), technology.findtext("layer-properties_file", ""))
        properties = tree.parse(lyp).getroot()
    except (OSError, tree.ParseError) as error:
        fail(f"cannot read the layer map: {error}")
    names = {}
    for entry in properties.iter("properties"):
        source = re.match(r"(\d+)/(\d+)@", entry.findtext("source", ""))
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name", "")).strip()
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
    lefdef = technology.findtext("reader-options/lefdef/layer-map", "")
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", lefdef):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        fail(f"{lyt}: no layer names")
    return names, technology


# GDS layer numbers of the first metal and of every via and metal that the connectivity stacks above it
def routing_layers(technology, first):
    symbols = {}
    for entry in technology.iterfind("connectivity/symbols"):
        name, _, spec = (entry.text or "").partition("=")
        symbols[name.strip()] = spec.strip().strip("'")
    connections = [[part.strip() for part in (entry.text or "").split(",")]
                   for entry in technology.iterfind("connectivity/connection")]
    if first not in symbols:
        fail(f"the technology file's connectivity has no {first}")
    stack = {first}
    grown = True
    while grown:
        grown = False
        for lower, via, upper in (c for c in connections if len(c) == 3):
            if lower in stack and not {via, upper} <= stack:
                stack |= {via, upper}
                grown = True
    numbers = set()
    for name in stack:
        if name in symbols:
            numbers.add(layer_spec(symbols[name])[0])
    return numbers


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top cells, one expected")
    return layout, tops[0]


class Difference(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0
        self.box = db.Box()

    def put(self, ix, iy, tile, region, dbu, clip):
        if clip:
            region = region & db.Region(tile)
        if not region.is_empty():
            self.area += region.area()
            self.box += region.bbox()


def labels(top, index):
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    return collections.Counter((text.string, text.x, text.y) for text in db.Texts(shapes).each())


def compare(args):
    start = time.time()
    names, technology = read_names(args.lyt)
    routing = routing_layers(technology, args.first_metal)
    before, before_top = read_layout(args.before)
    after, after_top = read_layout(args.after)
    if before_top.name != after_top.name:
        fail(f"top cells differ: {before_top.name} and {after_top.name}")
    if abs(before.dbu - after.dbu) > 1e-12:
        fail(f"database units differ: {before.dbu} and {after.dbu}")

    layers = {}
    for side, layout in enumerate((before, after)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index

    # polygons, flattened under the top cell, tile by tile
    processor = db.TilingProcessor()
    processor.dbu = before.dbu
    processor.threads = args.threads
    processor.tile_size(args.tile, args.tile)
    differences = {}
    for number, (key, (a, b)) in enumerate(sorted(layers.items())):
        if a is None or b is None:
            continue
        processor.input(f"a{number}", before, before_top.cell_index(), a)
        processor.input(f"b{number}", after, after_top.cell_index(), b)
        differences[key] = Difference()
        processor.output(f"x{number}", differences[key])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("mask comparison")

    # labels are not polygons and need a count of their own
    moved_labels = {}
    for key, (a, b) in layers.items():
        if a is None or b is None:
            continue
        found = labels(before_top, a)
        other = labels(after_top, b)
        if found or other:
            moved_labels[key] = sum(((found - other) + (other - found)).values())

    rows, faults, changed = [], [], []
    for key, (a, b) in sorted(layers.items()):
        name = names.get(key, "(not in the layer map)")
        kind = "metal" if key[0] in routing else "base"
        spec = f"{key[0]}/{key[1]}"
        if a is None or b is None:
            where = "to" if a is None else "from"
            rows.append((spec, name, kind, "-", "-", f"only in {where}"))
            faults.append(f"layer {spec} {name} is only in the {where} layout")
            continue
        difference = differences[key]
        area = difference.area * before.dbu ** 2
        polygons = f"{area:.4f} um2 differ" if difference.area else "equal"
        texts = "-" if key not in moved_labels else f"{moved_labels[key]} differ" if moved_labels[key] else "equal"
        if not difference.area and not moved_labels.get(key):
            rows.append((spec, name, kind, polygons, texts, "unchanged"))
            continue
        rows.append((spec, name, kind, polygons, texts, "changed"))
        changed.append(f"{spec} {name}")
        if kind == "base":
            box = difference.box.to_dtype(before.dbu) if difference.area else None
            faults.append(f"base layer {spec} {name} changed" + (f" within {box}" if box else ", labels only"))

    print(f"masks: from {args.before}")
    print(f"masks: to   {args.after}")
    print(f"masks: top cell {before_top.name}, {len(layers)} layers; metal layers from {args.first_metal} up: "
          f"{' '.join(str(number) for number in sorted(routing))}")
    print()
    header = ("layer", "name", "class", "polygons", "labels", "result")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + [tuple("-" * width for width in widths)] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()
    missing = sum(1 for row in rows if row[5].startswith("only"))
    print(f"masks: {len(rows)} layers, {len(changed)} changed, {missing} in one layout only; "
          f"{time.time() - start:.0f} s on {args.threads} threads in tiles of {args.tile:g} um")
    if faults:
        for fault in faults:
            print(f"MASKS FAIL  {fault}")
        sys.exit(1)
    print(f"MASKS PASS  no base layer changed; metal layers changed: {', '.join(changed) or 'none'}")


# copies for showing the comparison fail: one shape added, one moved, or one layer dropped
def alter(args):
    layout, top = read_layout(args.source)
    key = layer_spec(args.layer)
    index = layout.find_layer(*key)
    if index is None:
        fail(f"{args.source}: no layer {args.layer}")
    if args.add:
        origin = top.dbbox().p1
        box = db.DBox(origin.x + 1.0, origin.y + 1.0, origin.x + 1.018, origin.y + 1.234).to_itype(layout.dbu)
        if not top.begin_shapes_rec_touching(index, box).at_end():
            fail(f"the shape to add on {args.layer} would touch one already there")
        top.shapes(index).insert(box)
        print(f"masks: added {box.to_dtype(layout.dbu)} on {args.layer} in {top.name}")
    elif args.move is not None:
        shape = next((shape for shape in top.shapes(index).each(db.Shapes.SBoxes | db.Shapes.SPaths)), None)
        if shape is None:
            fail(f"{top.name} holds no box or path on {args.layer}")
        before = shape.dbbox()
        shape.transform(db.DTrans(db.DVector(0, args.move)))
        print(f"masks: moved {before} on {args.layer} by {args.move:g} um in y")
    else:
        layout.delete_layer(index)
        print(f"masks: dropped {args.layer} from every cell")
    layout.write(args.target)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare")
    check.add_argument("before")
    check.add_argument("after")
    check.add_argument("lyt")
    check.add_argument("--first-metal", default="M1")
    check.add_argument("--threads", type=int, default=4)
    check.add_argument("--tile", type=float, default=50.0)
    change = commands.add_parser("alter")
    change.add_argument("source")
    change.add_argument("target")
    change.add_argument("layer")
    mode = change.add_mutually_exclusive_group(required=True)
    mode.add_argument("--add", action="store_true")
    mode.add_argument("--move", type=float)
    mode.add_argument("--drop", action="store_true")
    args = parser.parse_args()
    if args.command == "compare":
        compare(args)
    else:
        alter(args)


if __name__ == "__main__":
    main()
