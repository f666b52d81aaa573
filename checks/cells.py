import re
import sys

HOLD_AREA_LIMIT = 0.10
SLVT_LIMIT = 0.25

# hold repair's holdN cells
HOLD_NAME = re.compile(r"^hold\d+$")
BUFFER = re.compile(r"^(BUF|HB)")
DELAY = re.compile(r"^HB")  # delay cells
SLVT = re.compile(r"_ASAP7_75t_SL$")


def fail(message):
    print(f"CELLS FAIL  {message}")
    sys.exit(1)


def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+([^;]+);", match.group(2), re.M)
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", match.group(2), re.M)
            if not kind or not size:
                fail(f"{path}: {match.group(1)} has no CLASS or SIZE")
            macros[match.group(1)] = (kind.group(1).split(), float(size.group(1)) * float(size.group(2)))
    return macros


def read_components(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        fail(f"{path}: {len(components)} components read, the section says {section.group(1)}")
    return components


def main():
    if len(sys.argv) < 3:
        fail("usage: cells.py DEF LEF...")
    macros = read_lefs(sys.argv[2:])
    cells = area = 0
    hold_cells = hold_area = other_delay = other_delay_area = 0
    slvt_cells = slvt_area = 0
    for name, master in read_components(sys.argv[1]):
        if master not in macros:
            fail(f"no LEF for {master} ({name})")
        kind, size = macros[master]
        if kind[0] != "CORE" or kind[1:] not in ([], ["TIEHIGH"], ["TIELOW"]):
            continue
        cells += 1
        area += size
        name = name.replace("\\", "")
        if HOLD_NAME.match(name) and BUFFER.match(master):
            hold_cells += 1
            hold_area += size
        elif DELAY.match(master):
            other_delay += 1
            other_delay_area += size
        if SLVT.search(master):
            slvt_cells += 1
            slvt_area += size
    if not cells:
        fail("no standard cells")
    hold_share = (hold_area + other_delay_area) / area
    slvt_share = slvt_cells / cells
    print(f"standard cells: {cells}, {area:.1f} um2 (without taps, fill, decap and macros)")
    print(f"hold buffers: {hold_cells} named hold*, {hold_area:.1f} um2; other delay cells: {other_delay}, "
          f"{other_delay_area:.1f} um2; together {100 * hold_share:.2f}% of the area "
          f"(limit {100 * HOLD_AREA_LIMIT:.0f}%)")
    print(f"SLVT cells: {slvt_cells}, {100 * slvt_share:.2f}% of the cells (limit {100 * SLVT_LIMIT:.0f}%), "
          f"{slvt_area:.1f} um2")
    misses = []
    if hold_share > HOLD_AREA_LIMIT:
        misses.append(f"hold buffers {100 * hold_share:.2f}% of the area")
    if slvt_share > SLVT_LIMIT:
        misses.append(f"SLVT {100 * slvt_share:.2f}% of the cells")
    if misses:
        fail("; ".join(misses))
    print("CELLS PASS")


if __name__ == "__main__":
    main()
