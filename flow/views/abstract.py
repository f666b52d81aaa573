import re
import sys
import textwrap

OPEN_LAYERS = ("M8", "M9")
BLOCKED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")


def fail(message):
    print(f"abstract.py: {message}")
    sys.exit(1)


def units(text, scale):
    return round(float(text) * scale)


def microns(value, scale):
    return f"{value / scale:.3f}".rstrip("0").rstrip(".")


def read_raw(path, scale):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1$", text, re.M | re.S)
    if not macro:
        fail(f"{path}: no MACRO")
    name, body = macro.groups()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        fail(f"{path}: no SIZE")
    pins = []
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        pin_name, pin_body = pin.groups()
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        shapes, layer = [], None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *(units(word, scale) for word in words[1:5])))
        if not (direction and use and shapes):
            fail(f"{path}: pin {pin_name} lacks a direction, a use or a shape")
        pins.append((pin_name, direction.group(1), use.group(1), sorted(shapes)))
    if not pins:
        fail(f"{path}: no pins")
    header = text[:macro.start()]
    header = "".join(line for line in header.splitlines(True) if not line.startswith("#"))
    return name, units(size.group(1), scale), units(size.group(2), scale), pins, header


def read_mesh(path):
    scale, site, boxes = None, None, []
    for line in open(path):
        words = line.split()
        if words[0] == "units":
            scale = int(words[1])
        elif words[0] == "site":
            site = words[1]
        elif words[0] in OPEN_LAYERS:
            boxes.append((words[0], *map(int, words[1:5])))
        else:
            fail(f"{path}: cannot read '{line.strip()}'")
    if scale is None or site is None or not boxes:
        fail(f"{path}: units, site or M8 shapes missing")
    # pads of the via stacks lie within the straps
    kept = [box for box in set(boxes) if not any(
        other != box and other[0] == box[0] and other[1] <= box[1] and other[2] <= box[2]
        and other[3] >= box[3] and other[4] >= box[4] for other in boxes)]
    return scale, site, sorted(kept, key=lambda box: (box[0], box[2], box[1]))


# no signal wire may use the layers that the abstract opens
def check_signal_layers(def_path):
    in_nets = False
    pattern = re.compile(r"\b(ROUTED|NEW|FIXED|COVER) (M8|M9)\b")
    for line in open(def_path):
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            return
        elif in_nets and pattern.search(line):
            fail(f"{def_path}: a signal net is routed on {pattern.search(line).group(2)}: {line.strip()[:80]}")
    fail(f"{def_path}: no NETS section")


def edge_of(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    if x0 == 0:
        return "west"
    if x1 == width:
        return "east"
    if y0 == 0:
        return "south"
    if y1 == height:
        return "north"
    return None


def write_lef(path, target, name, width, height, site, pins, mesh, header, scale):
    lines = [f"# {target} writes this abstract of {name} from the final layout\n", header.lstrip("\n")]
    lines += [f"MACRO {name}\n", "  CLASS BLOCK ;\n", f"  FOREIGN {name} 0 0 ;\n", "  ORIGIN 0 0 ;\n",
              f"  SIZE {microns(width, scale)} BY {microns(height, scale)} ;\n", "  SYMMETRY X Y ;\n",
              f"  SITE {site} ;\n"]
    for pin_name, direction, use, shapes in pins:
        lines += [f"  PIN {pin_name}\n", f"    DIRECTION {direction} ;\n", f"    USE {use} ;\n", "    PORT\n"]
        layer = None
        for shape in shapes:
            if shape[0] != layer:
                layer = shape[0]
                lines.append(f"      LAYER {layer} ;\n")
            lines.append("        RECT " + " ".join(microns(v, scale) for v in shape[1:]) + " ;\n")
        lines += ["    END\n", f"  END {pin_name}\n"]
    lines.append("  OBS\n")
    for layer in BLOCKED_LAYERS:
        lines += [f"    LAYER {layer} ;\n", f"      RECT 0 0 {microns(width, scale)} {microns(height, scale)} ;\n"]
    layer = None
    for shape in mesh:
        if shape[0] != layer:
            layer = shape[0]
            lines.append(f"    LAYER {layer} ;\n")
        lines.append("      RECT " + " ".join(microns(v, scale) for v in shape[1:]) + " ;\n")
    lines += ["  END\n", f"END {name}\n", "\nEND LIBRARY\n"]
    open(path, "w").write("".join(lines))


def literal(name):
    return f"``{name.lstrip(chr(92))}``"


def paragraph(text):
    return textwrap.fill(text, 100) + "\n\n"


def simple_table(columns, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(columns, *rows)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(c.ljust(w) for c, w in zip(columns, widths)).rstrip(), rule]
    text += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(text + [rule]) + "\n"


def write_pins(path, target, name, width, height, pins, scale):
    signal_rows, supply_rows, counts = [], [], {}
    placed = []
    for pin_name, direction, use, shapes in pins:
        if use in ("POWER", "GROUND"):
            for shape in shapes:
                supply_rows.append((literal(pin_name), shape[0], *(microns(v, scale) for v in shape[1:])))
            continue
        if len(shapes) != 1:
            fail(f"pin {pin_name} has {len(shapes)} shapes")
        shape = shapes[0]
        edge = edge_of(shape, width, height)
        if edge is None:
            fail(f"pin {pin_name} is on no edge")
        x = (shape[1] + shape[3]) / 2
        y = (shape[2] + shape[4]) / 2
        placed.append((edge, x if edge in ("south", "north") else y, pin_name, direction.lower(), shape[0], x, y))
    edges = ("west", "east", "south", "north")
    for edge, along, pin_name, direction, layer, x, y in sorted(placed, key=lambda p: (edges.index(p[0]), p[1])):
        counts[edge] = counts.get(edge, 0) + 1
        signal_rows.append((edge, counts[edge], literal(pin_name), direction, layer,
                            microns(round(x), scale), microns(round(y), scale)))
    summary = ", ".join(f"{counts[edge]} on the {edge} edge" for edge in edges if edge in counts)
    text = [f".. {target} writes this table from the final layout of {name}\n\n",
            f"{name} pin order\n", "=" * len(f"{name} pin order") + "\n\n",
            paragraph(f"The block is {microns(width, scale)} by {microns(height, scale)} um. Positions are pin "
                      "centres in um from its lower left corner. The order counts from the south end of the west "
                      "and east edges and from the west end of the south and north edges. "
                      f"Of the {len(placed)} signal pins, {summary}."),
            simple_table(("edge", "order", "pin", "direction", "layer", "x (um)", "y (um)"), signal_rows),
            "\nSupply pins\n-----------\n\n",
            paragraph("The supply pins are the straps of the top layer of the block's mesh. M8 carries the "
                      "straps of the layer below, which the abstract lists as obstructions."),
            simple_table(("pin", "layer", "x0 (um)", "y0 (um)", "x1 (um)", "y1 (um)"), supply_rows)]
    open(path, "w").write("".join(text))


def main():
    if len(sys.argv) != 7:
        fail("usage: abstract.py RAW_LEF MESH DEF TARGET LEF PIN_TABLE")
    raw, mesh_path, def_path, target, lef, table = sys.argv[1:]
    check_signal_layers(def_path)
    scale, site, mesh = read_mesh(mesh_path)
    name, width, height, pins, header = read_raw(raw, scale)
    pins.sort(key=lambda pin: pin[0])
    write_lef(lef, target, name, width, height, site, pins, mesh, header, scale)
    write_pins(table, target, name, width, height, pins, scale)
    print(f"abstract: {len(pins)} pins, {len(mesh)} M8 mesh shapes, site {site}")


if __name__ == "__main__":
    main()
