import os
import re
import struct
import sys
import time
import zlib

import numpy as np

PIXELS_PER_UM = 4
SUPERSAMPLE = 4
MARGIN = 12
WIRE_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}
WIRE_COLOUR = (40, 40, 40)
WIRE_ALPHA_MAX = 0.35
WIRE_FULL_COUNT = 24
NET_PINS_MAX = 64

# units: the first ten vote for their unnamed neighbours
UNITS = [
    ("lane0", "LANE 0", (228, 26, 28)),
    ("lane1", "LANE 1", (255, 127, 0)),
    ("lane2", "LANE 2", (230, 200, 0)),
    ("lane3", "LANE 3", (77, 175, 74)),
    ("lane4", "LANE 4", (0, 190, 200)),
    ("lane5", "LANE 5", (55, 90, 220)),
    ("header", "HEADER", (152, 78, 163)),
    ("ingress", "INGRESS", (247, 129, 191)),
    ("packer", "PACKER, SLICE HEADER, NAL WRITER", (150, 95, 40)),
    ("control", "CONTROL, CDC, RESET SYNC", (20, 110, 100)),
    ("clock", "CLOCK TREE", (0, 0, 0)),
    ("hold", "HOLD BUFFERS", (170, 240, 0)),
    ("other", "OTHER", (210, 200, 160)),
    ("macro", "SRAM MACROS", (150, 150, 150)),
]
VOTERS = 10
UNIT_INDEX = {key: number + 1 for number, (key, _, _) in enumerate(UNITS)}
BACKGROUND = (255, 255, 255)
MACRO_EDGE = (40, 40, 40)
DIE_EDGE = (0, 0, 0)
CORE_EDGE = (110, 110, 110)

UNIT_PREFIXES = {
    "u_header": "header",
    "u_ingress": "ingress",
    "u_packer": "packer",
    "u_slice_header": "packer",
    "u_nal_writer": "packer",
    "u_mb_control": "control",
    "u_regs": "control",
    "u_cdc": "control",
    "u_rst_sync": "control",
    "u_sys_rst_sync": "control",
}
LANE_NAME = re.compile(r"g_lane\[(\d+)\]\.")
CLOCK_NAME = re.compile(r"clk_(root|tap|trim|macro)|clkbuf|clkload|clkinv|clkgate")
HOLD_NAME = re.compile(r"hold\d+$")

FONT = {
    'A': '0e11111f111111', 'B': '1e11111e11111e', 'C': '0e11101010110e', 'D': '1e11111111111e',
    'E': '1f10101e10101f', 'F': '1f10101e101010', 'G': '0e11101711110f', 'H': '1111111f111111',
    'I': '0e04040404040e', 'J': '0702020202120c', 'K': '11121418141211', 'L': '1010101010101f',
    'M': '111b1515111111', 'N': '11111915131111', 'O': '0e11111111110e', 'P': '1e11111e101010',
    'Q': '0e11111115120d', 'R': '1e11111e141211', 'S': '0f10100e01011e', 'T': '1f040404040404',
    'U': '1111111111110e', 'V': '11111111110a04', 'W': '1111111515150a', 'X': '11110a040a1111',
    'Y': '11110a04040404', 'Z': '1f01020408101f', '0': '0e11131519110e', '1': '040c040404040e',
    '2': '0e11010204081f', '3': '1f02040201110e', '4': '02060a121f0202', '5': '1f101e0101110e',
    '6': '0608101e11110e', '7': '1f010204080808', '8': '0e11110e11110e', '9': '0e11110f01020c',
    '-': '0000001f000000', ',': '000000000c0408', '/': '00010204081000', '.': '00000000000c0c',
    '(': '02040808080402', ')': '08040202020408', ' ': '00000000000000',
}


def fail(message):
    sys.exit(f"units_picture: {message}")


def read_lefs(paths):
    sizes, classes, sites = {}, {}, {}
    for path in paths:
        macro = site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, site = words[1], None
            elif words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] in (macro, site):
                macro = site = None
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro and macro not in sizes:
                    sizes[macro] = size
                elif site:
                    sites[site] = size
            elif words[0] == "CLASS" and macro and macro not in classes:
                classes[macro] = " ".join(w for w in words[1:] if w != ";")
    return sizes, classes, sites


def section(text, name):
    start = re.search(rf"^{name} (\d+) ;", text, re.M)
    if not start:
        fail(f"no {name} section")
    end = text.find(f"\nEND {name}", start.end())
    if end < 0:
        fail(f"{name} section has no end")
    return int(start.group(1)), text[start.end():end]


def unit_by_name(name):
    lane = LANE_NAME.match(name)
    if lane:
        return f"lane{lane.group(1)}"
    unit = UNIT_PREFIXES.get(name.split(".", 1)[0])
    if unit:
        return unit
    if CLOCK_NAME.match(name):
        return "clock"
    if HOLD_NAME.match(name):
        return "hold"
    return None


def draw_text(image, x, y, text, scale, colour):
    for char in text.upper():
        glyph = FONT.get(char)
        if glyph is None:
            fail(f"no glyph for {char!r}")
        for row in range(7):
            bits = int(glyph[2 * row:2 * row + 2], 16)
            for column in range(5):
                if bits & (0x10 >> column):
                    top, left = y + row * scale, x + column * scale
                    image[top:top + scale, left:left + scale] = colour
        x += 6 * scale


def write_png(path, image):
    height, width, _ = image.shape
    rows = np.zeros((height, 1 + 3 * width), dtype=np.uint8)
    rows[:, 1:] = image.reshape(height, 3 * width)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 6)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        fail("usage: units_picture.py DEF PNG LEF...")
    def_path, png_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    started = time.time()

    # library sizes
    sizes, classes, sites = read_lefs(lef_paths)
    if not sizes:
        fail("no MACRO in the LEFs")

    # outline and rows
    if not os.path.isfile(def_path):
        fail(f"no DEF {def_path}")
    text = open(def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail("no UNITS or rectangular DIEAREA")
    dbu = int(units.group(1))
    die_x0, die_y0, die_x1, die_y1 = (int(v) for v in die.groups())
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        fail("no ROW")
    core = [min(int(r[1]) for r in rows), min(int(r[2]) for r in rows), 0, 0]
    for site, x, y, across, up, step_x, step_y in rows:
        site_width, site_height = (round(v * dbu) for v in sites.get(site, (0, 0)))
        if not site_height:
            fail(f"row site {site} not in the LEFs")
        core[2] = max(core[2], int(x) + max(int(across) * int(step_x), site_width))
        core[3] = max(core[3], int(y) + max(int(up) - 1, 0) * int(step_y) + site_height)

    # placed components
    declared, components = section(text, "COMPONENTS")
    placements = re.findall(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components, re.M)
    if len(placements) != declared:
        fail(f"{len(placements)} placed components of {declared} declared")
    cells, macros, skipped = [], [], 0
    for name, master, x, y, orient in placements:
        if master not in sizes:
            fail(f"master {master} of {name} not in the LEFs")
        kind = classes.get(master, "CORE")
        if "SPACER" in kind or "WELLTAP" in kind:
            skipped += 1
            continue
        width, height = (round(v * dbu) for v in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        record = (name.replace("\\", ""), int(x), int(y), width, height)
        (macros if kind.startswith("BLOCK") else cells).append(record)
    index = {record[0]: number for number, record in enumerate(cells)}

    # units by name
    label = np.full(len(cells), -1, dtype=np.int16)
    for number, (name, *_) in enumerate(cells):
        unit = unit_by_name(name)
        if unit:
            label[number] = UNIT_INDEX[unit]
    by_name = label.copy()

    # nets: pins for the vote, wires for the overlay
    declared, nets = section(text, "NETS")
    del text
    net_pins, pin_cells = [], []
    heads = re.findall(r"^\s*- \S+((?:\s+\( [^()]+ \))*)", nets, re.M)
    if len(heads) != declared:
        fail(f"{len(heads)} nets of {declared} declared")
    for number, head in enumerate(heads):
        members = {index[i.replace("\\", "")] for i, _ in re.findall(r"\( (\S+) (\S+) \)", head)
                   if i != "PIN" and i.replace("\\", "") in index}
        if 1 < len(members) <= NET_PINS_MAX:
            net_pins.extend([number] * len(members))
            pin_cells.extend(members)
    net_pins = np.array(net_pins)
    pin_cells = np.array(pin_cells)

    entry = r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|(?<=\s)NEW) "
    entries = len(re.findall(entry, nets))
    segments = re.findall(entry + r"(\w+)(?: TAPER)? \( (\d+) (\d+)(?: \d+)? \) \( (\*|\d+) (\*|\d+)(?: \d+)? \)", nets)
    points = len(re.findall(entry + r"\w+(?: TAPER)? \( \d+ \d+ \) (?:RECT \(|\w+)", nets))
    if entries != len(segments) + points:
        fail(f"{entries - len(segments) - points} routing entries not parsed")
    del nets

    # vote: an unnamed cell takes the unit most of its neighbours have
    voted = np.zeros(len(cells), dtype=bool)
    for _ in range(30):
        known = (label[pin_cells] >= 1) & (label[pin_cells] <= VOTERS)
        tally = np.zeros((len(heads), VOTERS + 1), dtype=np.int32)
        np.add.at(tally, (net_pins[known], label[pin_cells[known]]), 1)
        open_pins = label[pin_cells] < 0
        votes = np.zeros((len(cells), VOTERS + 1), dtype=np.int32)
        np.add.at(votes, pin_cells[open_pins], tally[net_pins[open_pins]])
        winners = (label < 0) & (votes.sum(axis=1) > 0)
        if not winners.any():
            break
        label[winners] = votes[winners].argmax(axis=1)
        voted |= winners
    label[label < 0] = UNIT_INDEX["other"]

    # cells and macros on a fine grid
    fine = PIXELS_PER_UM * SUPERSAMPLE / dbu
    width = int(np.ceil((die_x1 - die_x0) * PIXELS_PER_UM / dbu))
    height = int(np.ceil((die_y1 - die_y0) * PIXELS_PER_UM / dbu))
    grid = np.zeros((height * SUPERSAMPLE, width * SUPERSAMPLE), dtype=np.uint8)

    def box(x, y, w, h):
        left, right = round((x - die_x0) * fine), round((x + w - die_x0) * fine)
        top, bottom = round((die_y1 - y - h) * fine), round((die_y1 - y) * fine)
        return top, max(bottom, top + 1), left, max(right, left + 1)

    for (_, x, y, w, h), unit in zip(cells, label):
        top, bottom, left, right = box(x, y, w, h)
        grid[top:bottom, left:right] = unit
    for _, x, y, w, h in macros:
        top, bottom, left, right = box(x, y, w, h)
        grid[top:bottom, left:right] = UNIT_INDEX["macro"]

    # blend the fine grid down to pixels
    palette = np.array([BACKGROUND] + [colour for _, _, colour in UNITS], dtype=np.float32)
    blocks = grid.reshape(height, SUPERSAMPLE, width, SUPERSAMPLE).transpose(0, 2, 1, 3).reshape(height, width, -1)
    die_image = np.zeros((height, width, 3), dtype=np.float32)
    for unit in range(len(palette)):
        share = (blocks == unit).mean(axis=2, dtype=np.float32)
        die_image += share[:, :, None] * palette[unit]
    del grid, blocks

    # wire density, M2 to M7
    coarse = PIXELS_PER_UM / dbu
    along_x = np.zeros((height, width + 1), dtype=np.float32)
    along_y = np.zeros((height + 1, width), dtype=np.float32)
    kept = [s for s in segments if s[0] in WIRE_LAYERS]
    x0 = np.array([int(s[1]) for s in kept])
    y0 = np.array([int(s[2]) for s in kept])
    x1 = np.array([int(s[1] if s[3] == "*" else s[3]) for s in kept])
    y1 = np.array([int(s[2] if s[4] == "*" else s[4]) for s in kept])
    columns = lambda v: np.clip(((v - die_x0) * coarse).astype(int), 0, width - 1)
    lines = lambda v: np.clip(((die_y1 - v) * coarse).astype(int), 0, height - 1)
    flat = y0 == y1
    row, start, stop = lines(y0[flat]), columns(np.minimum(x0, x1)[flat]), columns(np.maximum(x0, x1)[flat])
    np.add.at(along_x, (row, start), 1)
    np.add.at(along_x, (row, stop + 1), -1)
    column, start, stop = columns(x0[~flat]), lines(np.maximum(y0, y1)[~flat]), lines(np.minimum(y0, y1)[~flat])
    np.add.at(along_y, (start, column), 1)
    np.add.at(along_y, (stop + 1, column), -1)
    density = along_x.cumsum(axis=1)[:, :width] + along_y.cumsum(axis=0)[:height, :]
    alpha = WIRE_ALPHA_MAX * np.minimum(density / WIRE_FULL_COUNT, 1.0)
    die_image = die_image * (1 - alpha[:, :, None]) + np.array(WIRE_COLOUR, dtype=np.float32) * alpha[:, :, None]

    # canvas with the legend below the die
    scale = 2
    legend = [(text, colour) for _, text, colour in UNITS] + [("WIRES M2-M7", None), ("FILLERS, TAPS", BACKGROUND)]
    places, x, y = [], MARGIN, 0
    for text, _ in legend:
        span = 22 + 6 * scale * len(text) + 20
        if x + span > width + MARGIN and x > MARGIN:
            x, y = MARGIN, y + 24
        places.append((x, y))
        x += span
    image = np.full((height + 2 * MARGIN + y + 24 + 4, width + 2 * MARGIN, 3), 255, dtype=np.uint8)
    image[MARGIN:MARGIN + height, MARGIN:MARGIN + width] = np.clip(die_image + 0.5, 0, 255).astype(np.uint8)

    def outline(x0, y0, x1, y1, colour, dash=0):
        left, right = MARGIN + round((x0 - die_x0) * coarse), MARGIN + round((x1 - die_x0) * coarse) - 1
        top, bottom = MARGIN + round((die_y1 - y1) * coarse), MARGIN + round((die_y1 - y0) * coarse) - 1
        mask_x = np.arange(left, right + 1)
        mask_y = np.arange(top, bottom + 1)
        if dash:
            mask_x = mask_x[(mask_x // dash) % 2 == 0]
            mask_y = mask_y[(mask_y // dash) % 2 == 0]
        image[top, mask_x] = image[bottom, mask_x] = colour
        image[mask_y, left] = image[mask_y, right] = colour

    for _, x, y, w, h in macros:
        outline(x, y, x + w, y + h, MACRO_EDGE)
    outline(*core, CORE_EDGE, dash=4)
    outline(die_x0, die_y0, die_x1, die_y1, DIE_EDGE)

    for (text, colour), (x, y) in zip(legend, places):
        y += height + 2 * MARGIN
        if colour is None:
            swatch = np.full((14, 14, 3), 255, dtype=np.float32)
            swatch[::3, :] = swatch[:, ::3] = 255 * (1 - WIRE_ALPHA_MAX) + np.array(WIRE_COLOUR) * WIRE_ALPHA_MAX
            image[y:y + 14, x:x + 14] = swatch.astype(np.uint8)
        else:
            image[y:y + 14, x:x + 14] = colour
        image[y, x:x + 14] = image[y + 13, x:x + 14] = image[y:y + 14, x] = image[y:y + 14, x + 13] = MACRO_EDGE
        draw_text(image, x + 22, y, text, scale, (0, 0, 0))
    write_png(png_path, image)

    # summary
    areas = np.array([w * h for _, _, _, w, h in cells], dtype=np.float64) / dbu ** 2
    print(f"{def_path}: {len(cells)} cells, {len(macros)} macros, {skipped} taps and fillers, "
          f"{len(kept)} wire segments on M2-M7")
    print(f"{'unit':<34}{'cells':>8}{'by name':>9}{'by net':>9}{'area um2':>11}")
    for number, (key, text, _) in enumerate(UNITS[:-1], 1):
        mine = label == number
        print(f"{text.lower():<34}{int(mine.sum()):>8}{int((mine & (by_name == number)).sum()):>9}"
              f"{int((mine & voted).sum()):>9}{areas[mine].sum():>11.1f}")
    print(f"{png_path}: {image.shape[1]} x {image.shape[0]} px, {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
