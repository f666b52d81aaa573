import argparse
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--share", type=float, required=True)
    parser.add_argument("--band", type=float, default=0.15)
    parser.add_argument("--reach", type=float, default=10.0)
    parser.add_argument("--clock", default="clk")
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
    loose = []
    for group, cells in groups.items():
        own = {f"spare_{group}_tielo", f"spare_{group}_tiehi"}
        for name, master, _, _ in cells:
            nets = spare_pins.get(name, {})
            for pin in inputs.get(master, []):
                net = nets.get(pin)
                if net is None:
                    loose.append(f"{name}/{pin} open")
                elif pin == "CLK":
                    if clock_source(net, pins, drivers) != args.clock:
                        loose.append(f"{name}/CLK off {args.clock}")
                elif drivers.get(net) not in own:
                    loose.append(f"{name}/{pin} not on its group's tie")
            for pin, net in nets.items():
                if pin in OUTPUTS:
                    loose.append(f"{name}/{pin} drives {net}")
    if loose:
        faults.append(f"{len(loose)} spare pins wrongly connected, such as {loose[0]}")

    if faults:
        for fault in faults:
            print(f"SPARES FAIL  {fault}")
        sys.exit(1)
    print(f"SPARES PASS  {spares} spares in {len(groups)} groups, every one of {len(found)} units holds a group")


if __name__ == "__main__":
    main()
