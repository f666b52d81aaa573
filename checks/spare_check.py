import argparse
import collections
import math
import re
import sys

SPARE = re.compile(r"^spare_(.+_g\d+)_(\w+)$")
TIE = re.compile(r"^TIE(LO|HI)x")
REGISTER = re.compile(r"^(SDF|DFF)")
UNIT = re.compile(r"^([^./]+)[./]")
STANDARD = ([], ["TIEHIGH"], ["TIELOW"])
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def fail(message):
    print(f"SPARES FAIL  {message}")
    sys.exit(1)


def read_lefs(paths):
    classes, inputs = {}, {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+([^;]+);", match.group(2), re.M)
            classes[match.group(1)] = kind.group(1).split() if kind else []
            inputs[match.group(1)] = re.findall(r"^\s*PIN\s+(\S+)\s+DIRECTION\s+INPUT\s*;\s*USE\s+(?:SIGNAL|CLOCK)",
                                                match.group(2), re.M)
    return classes, inputs


def read_used(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    names = []
    for number, line in enumerate(lines, 1):
        words = line.replace("\\", "").split()
        if len(words) > 1:
            fail(f"{path} line {number}: more than one name")
        names.extend(words)
    return names


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        fail(f"{path}: no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    components = {}
    place = re.compile(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
    for name, master, x, y in place.findall(section.group(1)):
        components[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale)
    pins = {}
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if nets:
        for statement in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", nets.group(1), re.M | re.S):
            net = statement.group(1).replace("\\", "")
            for inst, pin in re.findall(r"\(\s*([^\s()*\d-][^\s()]*)\s+(\S+)\s*\)", statement.group(2)):
                if inst != "PIN":
                    pins[(inst.replace("\\", ""), pin)] = net
    return components, pins


# the net behind a clock pin, back through single-input drivers to a port's net
def clock_source(net, pins, drivers, depth=0):
    if net in drivers and depth < 40:
        inst = drivers[net]
        for pin in ("A", "CLK"):
            if (inst, pin) in pins:
                return clock_source(pins[(inst, pin)], pins, drivers, depth + 1)
    return net


# used and left by unit and kind, the kind being the name's role such as nand2x1
def report_used(groups, taken, path):
    print(f"spares used: {len(taken)}, listed in {path}")
    for group, name, master, nets in sorted(taken, key=lambda entry: entry[1]):
        print(f"  {name:<40} {master:<22} {' '.join(f'{pin}={net}' for pin, net in sorted(nets.items()))}")
    taken_names = {entry[1] for entry in taken}
    tallies = collections.defaultdict(lambda: [0, 0])
    for group, cells in groups.items():
        unit = re.sub(r"_g\d+$", "", group)
        for name, _, _, _ in cells:
            kind = re.sub(r"_\d+$", "", SPARE.match(name).group(2))
            side = 0 if name in taken_names else 1
            for key in ((unit, kind), (unit, "total"), ("total", kind), ("total", "total")):
                tallies[key][side] += 1
    units = sorted({unit for unit, _ in tallies} - {"total"}) + ["total"]
    kinds = sorted({kind for _, kind in tallies} - {"total"}) + ["total"]
    rows = [["unit"] + kinds] + [[unit] + ["{}/{}".format(*tallies[(unit, kind)]) for kind in kinds] for unit in units]
    widths = [max(len(row[i]) for row in rows) for i in range(len(kinds) + 1)]
    print("spares used/left by unit and kind:")
    for row in rows:
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        print("  " + "  ".join(cells))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--share", type=float, required=True)
    parser.add_argument("--band", type=float, default=0.15)
    parser.add_argument("--reach", type=float, default=10.0)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--used")
    args = parser.parse_args()

    classes, inputs = read_lefs(args.lefs)
    components, pins = read_def(args.def_file)

    standard = 0
    groups, registers = {}, {}
    ties = 0
    for name, (master, x, y) in components.items():
        kind = classes.get(master)
        if kind is None:
            fail(f"no LEF for {master} ({name})")
        spare = SPARE.match(name)
        if spare:
            if TIE.match(master):
                ties += 1
            else:
                groups.setdefault(spare.group(1), []).append((name, master, x, y))
            continue
        if kind[:1] == ["CORE"] and kind[1:] in STANDARD:
            standard += 1
        unit = UNIT.match(name)
        if unit and REGISTER.match(master):
            registers.setdefault(unit.group(1), []).append((x, y))
    if not registers:
        fail(f"{args.def_file}: no registers under any unit")

    faults = []

    # count
    spares = sum(len(cells) for cells in groups.values())
    planned = args.share * standard
    low, high = (1 - args.band) * planned, (1 + args.band) * planned
    share = spares / standard if standard else 0.0
    print(f"spares: {spares} cells in {len(groups)} groups and {ties} tie cells, {100 * share:.2f}% of "
          f"{standard} standard cells; planned {planned:.0f}, band {low:.0f} to {high:.0f}")
    if not low <= spares <= high:
        faults.append(f"count {spares} outside {low:.0f} to {high:.0f}")

    # spread: a group lies in a unit's region when one of that unit's registers is within reach of its centre
    reach = args.reach
    grid = {}
    for unit, places in registers.items():
        for x, y in places:
            grid.setdefault((int(x // reach), int(y // reach)), set()).add((unit, x, y))
    found = {unit: 0 for unit in registers}
    stranded = []
    for group, cells in sorted(groups.items()):
        cx = sum(c[2] for c in cells) / len(cells)
        cy = sum(c[3] for c in cells) / len(cells)
        near = set()
        gx, gy = int(cx // reach), int(cy // reach)
        for i in (-1, 0, 1):
            for j in (-1, 0, 1):
                for unit, x, y in grid.get((gx + i, gy + j), ()):
                    if math.hypot(x - cx, y - cy) <= reach:
                        near.add(unit)
        if not near:
            stranded.append(group)
        for unit in near:
            found[unit] += 1
    for unit in sorted(found, key=lambda u: (-len(registers[u]), u)):
        print(f"  {unit:<16} {len(registers[unit]):6d} registers {found[unit]:4d} groups within {reach:g} um")
    empty = sorted(unit for unit, count in found.items() if count == 0)
    if empty:
        faults.append(f"no group in the region of {len(empty)} of {len(found)} units: {' '.join(empty)}")
    if stranded:
        faults.append(f"{len(stranded)} groups beside no register, such as {stranded[0]}")

    # ties and clock
    drivers = {net: inst for (inst, pin), net in pins.items() if pin in OUTPUTS}
    spare_pins = {}
    for (inst, pin), net in pins.items():
        if inst.startswith("spare_"):
            spare_pins.setdefault(inst, {})[pin] = net
    # spares an ECO took
    used = set()
    if args.used is not None:
        spare_names = {name for cells in groups.values() for name, _, _, _ in cells}
        strays, twice = [], []
        for name in read_used(args.used):
            if name in used:
                twice.append(name)
            elif name in spare_names:
                used.add(name)
            elif name not in components:
                strays.append(f"{name} (no such cell)")
            elif SPARE.match(name):
                strays.append(f"{name} (a tie cell)")
            else:
                strays.append(f"{name} ({components[name][0]}, outside the spare groups)")
        if strays:
            faults.append(f"{len(strays)} names in the used list are not spares, such as {strays[0]}")
        if twice:
            faults.append(f"{len(twice)} names listed twice in the used list, such as {twice[0]}")

    loose, opens, idle, taken = [], [], [], []
    for group, cells in groups.items():
        own = {f"spare_{group}_tielo", f"spare_{group}_tiehi"}
        for name, master, _, _ in cells:
            nets = spare_pins.get(name, {})
            wrong = []
            for pin in inputs.get(master, []):
                net = nets.get(pin)
                if net is None:
                    wrong.append(f"{name}/{pin} open")
                    if name in used:
                        opens.append(wrong[-1])
                elif pin == "CLK":
                    if clock_source(net, pins, drivers) != args.clock:
                        wrong.append(f"{name}/CLK off {args.clock}")
                elif drivers.get(net) not in own:
                    wrong.append(f"{name}/{pin} not on its group's tie")
            for pin, net in nets.items():
                if pin in OUTPUTS:
                    wrong.append(f"{name}/{pin} drives {net}")
            if name not in used:
                loose.extend(wrong)
            elif wrong:
                taken.append((group, name, master, nets))
            else:
                idle.append(name)
    if loose and args.used is None:
        faults.append(f"{len(loose)} spare pins wrongly connected, such as {loose[0]}")
    elif loose:
        faults.append(f"{len(loose)} pins of spares not in the used list wrongly connected, such as {loose[0]}")
    if idle:
        faults.append(f"{len(idle)} spares in the used list still as placed, such as {idle[0]}")
    if opens:
        faults.append(f"{len(opens)} inputs of used spares open, such as {opens[0]}")
    if args.used is not None:
        report_used(groups, taken, args.used)

    if faults:
        for fault in faults:
            print(f"SPARES FAIL  {fault}")
        sys.exit(1)
    verdict = f"SPARES PASS  {spares} spares in {len(groups)} groups, every one of {len(found)} units holds a group"
    if args.used is not None:
        verdict += f"; {len(taken)} used as listed, {spares - len(taken)} left as placed"
    print(verdict)


if __name__ == "__main__":
    main()
