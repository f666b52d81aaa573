import re
import sys
from pathlib import Path

import klayout.db as db
import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow" / "lib"))
from units_picture import draw_text, write_png  # noqa: E402

PIXELS_PER_UM = 24
MARGIN_UM = 6.0
# GDS layer, shade of the layout and colour of new shapes
LAYERS = [("M2", 20, (205, 205, 205), (230, 60, 40)), ("M3", 30, (175, 175, 175), (240, 140, 0)),
          ("M4", 40, (145, 145, 145), (200, 30, 160))]
REMOVED = (40, 110, 230)
FLOP = (20, 150, 60)
SPARE = (0, 0, 0)
LABEL_SCALE = 3


def fail(message):
    print(f"picture: {message}")
    sys.exit(1)


# places in microns
def placements(def_path, names):
    found = {}
    units = 1000
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("END COMPONENTS"):
                break
            match = pattern.match(line)
            if match and match.group(1).replace("\\", "") in names:
                found[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units,
                                                            int(match.group(4)) / units)
    return found


def sizes(lef_paths):
    result = {}
    for path in lef_paths:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              Path(path).read_text(), re.S):
            result[name] = (float(width), float(height))
    return result


def region(layout, layer, box):
    index = layout.find_layer(layer, 0)
    if index is None:
        fail(f"no layer {layer}/0")
    shapes = db.Region(layout.top_cell().begin_shapes_rec_touching(index, box))
    return shapes & db.Region(box)


def paint(image, polygons, box, colour, dbu):
    height = image.shape[0]
    for polygon in polygons.each():
        bounds = polygon.bbox()
        x0 = int((bounds.left - box.left) * dbu * PIXELS_PER_UM)
        x1 = max(x0 + 1, int((bounds.right - box.left) * dbu * PIXELS_PER_UM))
        y0 = int((bounds.bottom - box.bottom) * dbu * PIXELS_PER_UM)
        y1 = max(y0 + 1, int((bounds.top - box.bottom) * dbu * PIXELS_PER_UM))
        image[height - y1:height - y0, x0:x1] = colour


def outline(image, box, x0, y0, x1, y1, colour, dbu):
    height = image.shape[0]
    left = int((x0 - box.left) * dbu * PIXELS_PER_UM)
    right = int((x1 - box.left) * dbu * PIXELS_PER_UM)
    bottom = height - int((y0 - box.bottom) * dbu * PIXELS_PER_UM)
    top = height - int((y1 - box.bottom) * dbu * PIXELS_PER_UM)
    for thickness in range(3):
        image[top + thickness, left:right] = colour
        image[bottom - 1 - thickness, left:right] = colour
        image[top:bottom, left + thickness] = colour
        image[top:bottom, right - 1 - thickness] = colour


def main():
    before_gds, after_gds, def_path, plan_path, png_path = sys.argv[1:6]
    lef_paths = sys.argv[6:]
    plan = Path(plan_path).read_text().split("\n")
    registers = [line.split()[1] for line in plan if line.startswith("register ")]
    spares = sorted({line.split()[1] for line in plan if line.startswith("connect spare_")})
    if not registers or not spares:
        fail(f"{plan_path} names no register or spare")
    places = placements(def_path, set(registers) | set(spares))
    missing = (set(registers) | set(spares)) - set(places)
    if missing:
        fail(f"not placed in {def_path}: {sorted(missing)[:3]}")
    cell_sizes = sizes(lef_paths)

    before = db.Layout()
    before.read(before_gds)
    after = db.Layout()
    after.read(after_gds)
    dbu = after.dbu

    # one panel for each copy, around its registers and the spares that serve them
    panels = []
    for copy, label in (("u_regs.", "REGISTER ON SYS CLK"), ("u_cdc.", "SHADOW COPY ON CLK")):
        flops = [name for name in registers if name.startswith(copy)]
        cells = list(flops)
        current = None
        for line in plan:
            words = line.split()
            if words[:1] == ["register"]:
                current = words[1]
            elif (words[:1] == ["connect"] and words[1].startswith("spare_") and current in flops
                  and words[1] not in cells):
                cells.append(words[1])
        xs = [places[name][1] for name in cells]
        ys = [places[name][2] for name in cells]
        margin = round(MARGIN_UM / dbu)
        box = db.Box(round(min(xs) / dbu) - margin, round(min(ys) / dbu) - margin, round(max(xs) / dbu) + margin,
                     round(max(ys) / dbu) + margin)
        width_px = int(box.width() * dbu * PIXELS_PER_UM)
        height_px = int(box.height() * dbu * PIXELS_PER_UM)
        image = np.full((height_px, width_px, 3), 255, dtype=np.uint8)
        added_area = 0.0
        for name, layer, shade, colour in LAYERS:
            paint(image, region(after, layer, box), box, shade, dbu)
        for name, layer, shade, colour in LAYERS:
            old = region(before, layer, box)
            new = region(after, layer, box)
            paint(image, old - new, box, REMOVED, dbu)
            added = new - old
            added_area += added.area() * dbu * dbu
            paint(image, added, box, colour, dbu)
        for name in cells:
            master, x, y = places[name]
            width, height = cell_sizes[master]
            colour = FLOP if name in flops else SPARE
            outline(image, box, round(x / dbu), round(y / dbu), round((x + width) / dbu), round((y + height) / dbu),
                    colour, dbu)
        header = np.full((40, image.shape[1], 3), 255, dtype=np.uint8)
        draw_text(header, 4, 10, label, 2, (0, 0, 0))
        panels.append(np.vstack([header, image]))
        print(f"picture: {label.lower()}, {box.width() * dbu:.1f} x {box.height() * dbu:.1f} um, "
              f"{len(flops)} registers, {len(cells) - len(flops)} spares, {added_area:.2f} um2 of new metal")

    height = max(panel.shape[0] for panel in panels)
    gap = np.full((height, 20, 3), 255, dtype=np.uint8)
    padded = [np.vstack([panel, np.full((height - panel.shape[0], panel.shape[1], 3), 255, dtype=np.uint8)])
              for panel in panels]
    image = np.hstack([padded[0], gap, padded[1]])
    legend = np.full((60, image.shape[1], 3), 255, dtype=np.uint8)
    x = 10
    for text, colour in (("NEW M2", LAYERS[0][3]), ("NEW M3", LAYERS[1][3]), ("NEW M4", LAYERS[2][3]),
                         ("REMOVED", REMOVED), ("FLOP", FLOP), ("SPARE", SPARE)):
        legend[15:45, x:x + 30] = colour
        draw_text(legend, x + 40, 20, text, LABEL_SCALE, (0, 0, 0))
        x += 40 + 6 * LABEL_SCALE * len(text) + 40
    write_png(png_path, np.vstack([image, legend]))
    print(f"picture: wrote {png_path}, {image.shape[1]} x {image.shape[0] + 60} px")


if __name__ == "__main__":
    main()
