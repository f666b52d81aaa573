import argparse
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow" / "lib"))
import netlist_patch  # noqa: E402

# A reset net carries its synchronizer's state in functional mode and the inverted pin in test mode, so
# a net that only matches the state would change the test mode's function.
netlist_patch.HELD_LOW = {"scan_en"}

RESETS = {"rst": ("u_rst_sync.u_sync.sync_stage2", "rst_n"), "sys_rst": ("u_sys_rst_sync.u_sync.sync_stage2", "sys_rst_n")}
INVERTING = {"INVx2_ASAP7_75t_R": ("A", {}), "NOR2x1_ASAP7_75t_R": ("A", {"B": "low"}),
             "NAND2x1_ASAP7_75t_R": ("A", {"B": "high"})}
# a second cell costs about as much delay as this much wire, in um
CELL_COST = 8.0
# The router may route a net again in whole where it gains several branches, so a reset net that
# already takes one is priced as this much wire more.
BRANCH_COST = 20.0
# The router routes a net of this many pins or more again in whole when it gains a branch, across every
# layer it spans, so such reset nets are not tapped.
MOST_PINS = 40


def fail(message):
    print(f"plan: {message}")
    sys.exit(1)


def read_def(path):
    places = {}
    units = 1000
    inside = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match and not match.group(2).startswith(("FILLER", "DECAP", "TAPCELL")):
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="register name prefixes, such as u_cdc.mtu")
    parser.add_argument("--old", type=int, required=True)
    parser.add_argument("--new", type=int, required=True)
    parser.add_argument("--width", type=int, default=12)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    masters = netlist_patch.read_liberty(args.liberty)
    design = netlist_patch.read_netlist(args.netlist)
    places = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    values, driver = netlist_patch.simulate(design, masters, netlist_patch.Patterns(11))


    def centre(inst):
        if inst not in places:
            fail(f"{inst} has no place in {args.def_file}")
        x, y = places[inst]
        width, height = sizes[design.cells[inst][0]]
        return x + width / 2, y + height / 2

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def nearest_pin(net, point):
        reach = [distance(centre(inst), point) for inst, _ in members[net] if inst in places]
        if not reach:
            fail(f"net {net} has no placed pin")
        return min(reach)

    # pins of every net, for the nearest tap of a net
    members = {}
    for name, (master, pins) in design.cells.items():
        for pin, net in pins.items():
            members.setdefault(net, []).append((name, pin))

    # registers, clock gates, macros and ports that a net reads through logic cells
    output_of = {}
    for name, (master, pins) in design.cells.items():
        if master in masters:
            for pin, net in pins.items():
                if pin in masters[master].outputs:
                    output_of[net] = name
    supports = {}

    def support(net):
        if net in supports:
            return supports[net]
        supports[net] = set()
        cell = output_of.get(net)
        if cell is None:
            result = {net}
        else:
            master, pins = design.cells[cell]
            if masters[master].kind != "logic":
                result = {cell}
            else:
                result = set()
                for pin in masters[master].inputs:
                    if pin in pins:
                        result |= support(pins[pin])
        supports[net] = result
        return result

    # reset nets: equal to the synchronizer's state or its complement on every pattern
    resets = {}
    patterns = netlist_patch.Patterns(11)
    for reset, (register, pin) in RESETS.items():
        flops = [name for name in design.cells if name.startswith(register + "$")]
        if len(flops) != 1:
            fail(f"{len(flops)} registers named {register}")
        test_mode = values["test_mode"]
        state = (test_mode & ~values[pin]) | (~test_mode & patterns(flops[0]))
        # A net that only reads the synchronizer, test_mode and the reset pin is settled by the patterns,
        # which hold each of their eight values; any other net could match by chance.
        allowed = {flops[0], "test_mode", pin}
        nets = {"high": [], "low": []}
        for net, value in values.items():
            if net in design.inputs or net not in driver:
                continue
            if np.array_equal(value, state):
                polarity = "high"
            elif np.array_equal(value, ~state):
                polarity = "low"
            else:
                continue
            if support(net) <= allowed and len(members[net]) < MOST_PINS:
                nets[polarity].append(net)
        if not nets["high"] and not nets["low"]:
            fail(f"no net carries {reset}")
        resets[reset] = (state, nets)

    # registers whose reset value changes, and which reset each one takes
    changed_bits = [bit for bit in range(args.width) if (args.old >> bit & 1) != (args.new >> bit & 1)]
    targets = []
    for prefix in args.registers:
        for bit in changed_bits:
            found = [name for name in design.cells if name.startswith(f"{prefix}[{bit}]$")]
            if len(found) != 1:
                fail(f"{len(found)} registers named {prefix}[{bit}]")
            flop = found[0]
            data_net = design.cells[flop][1]["D"]
            data = values[data_net]
            old_value = args.old >> bit & 1
            taken = None
            for reset, (state, _) in resets.items():
                under_reset = data & state
                expected = state if old_value else np.zeros_like(state)
                if np.array_equal(under_reset, expected):
                    taken = reset
                    break
            if taken is None:
                fail(f"{flop}: D does not hold {old_value} under either reset")
            targets.append((flop, bit, old_value, args.new >> bit & 1, taken, data_net))

    # free spares: every input on the group's tie nets, no output connected
    groups = {}
    for name, (master, pins) in design.cells.items():
        match = re.match(r"^(spare_.+_g\d+)_([a-z0-9]+)_(\d+)$", name)
        if not match or masters.get(master) is None or masters[master].kind != "logic":
            continue
        group = match.group(1)
        ties = {f"{group}_low": "low", f"{group}_high": "high"}
        inputs = {pin: net for pin, net in pins.items() if pin in masters[master].inputs}
        outputs = [pin for pin in pins if pin in masters[master].outputs]
        if outputs or any(net not in ties for net in inputs.values()):
            continue
        groups.setdefault(group, []).append((name, master))

    used = set()
    branches = {}
    plan = []
    rows = []

    def free(group, master):
        return [name for name, kind in groups[group] if kind == master and name not in used]

    for flop, bit, old_value, new_value, reset, data_net in targets:
        flop_point = centre(flop)
        driver_cell = driver.get(data_net)
        source_point = centre(driver_cell) if driver_cell else flop_point
        state, nets = resets[reset]
        # clearing needs the reset low-active (and), setting high-active (or)
        polarity = "low" if new_value == 0 else "high"
        options = []
        for group in groups:
            cells = groups[group]
            spot = centre(cells[0][0])
            if distance(spot, flop_point) > 60:
                continue
            reach = distance(source_point, spot) + distance(spot, flop_point)
            for reset_net in nets[polarity]:
                reset_reach = nearest_pin(reset_net, spot) + BRANCH_COST * branches.get(reset_net, 0)
                if free(group, "AO22x1_ASAP7_75t_R"):
                    options.append((reach + reset_reach, group, "ao22", reset_net))
                first = "NAND2x1_ASAP7_75t_R" if new_value == 0 else "NOR2x1_ASAP7_75t_R"
                if free(group, first):
                    options.append((reach + reset_reach + CELL_COST, group, "pair", reset_net))
        if not options:
            fail(f"{flop}: no spare group within 60 um")
        cost, group, form, reset_net = min(options)
        branches[reset_net] = branches.get(reset_net, 0) + 1
        new_net = f"eco_mtu_{flop.split('[')[0].replace('.', '_')}_{bit}"
        steps = []
        if form == "ao22":
            cell = free(group, "AO22x1_ASAP7_75t_R")[0]
            used.add(cell)
            steps.append(("connect", cell, "A1", data_net))
            if new_value == 0:
                steps.append(("connect", cell, "A2", reset_net))
                logic = f"{cell} = {data_net} & {reset_net}"
            else:
                steps.append(("connect", cell, "A2", f"{group}_high"))
                steps.append(("connect", cell, "B1", reset_net))
                steps.append(("connect", cell, "B2", f"{group}_high"))
                logic = f"{cell} = {data_net} | {reset_net}"
            steps.append(("net", new_net))
            steps.append(("connect", cell, "Y", new_net))
            cells = [cell]
        else:
            first_master = "NAND2x1_ASAP7_75t_R" if new_value == 0 else "NOR2x1_ASAP7_75t_R"
            first = free(group, first_master)[0]
            used.add(first)
            second = None
            for master in INVERTING:
                if free(group, master):
                    second = (free(group, master)[0], master)
                    break
            if second is None:
                fail(f"{flop}: group {group} has no inverting cell left")
            used.add(second[0])
            middle = f"{new_net}_inverted"
            steps += [("connect", first, "A", data_net), ("connect", first, "B", reset_net), ("net", middle),
                      ("connect", first, "Y", middle)]
            pin, ties = INVERTING[second[1]]
            for tie_pin, tie in ties.items():
                steps.append(("connect", second[0], tie_pin, f"{group}_{tie}"))
            steps += [("connect", second[0], pin, middle), ("net", new_net), ("connect", second[0], "Y", new_net)]
            operator = "nand" if new_value == 0 else "nor"
            logic = f"{second[0]} = not {first} = not {operator}({data_net}, {reset_net})"
            cells = [first, second[0]]
        steps.append(("connect", flop, "D", new_net))
        plan.append((flop, steps))
        far = max(distance(centre(cell), flop_point) for cell in cells)
        rows.append((flop, old_value, new_value, reset, data_net, driver_cell, design.cells[driver_cell][0]
                     if driver_cell else "-", reset_net, nearest_pin(reset_net, centre(cells[0])), logic,
                     " ".join(cells), far))

    with open(args.out, "w") as file:
        for flop, steps in plan:
            file.write(f"register {flop}\n")
            for step in steps:
                file.write(" ".join(step) + "\n")
    with open(args.table, "w") as file:
        for reset, (_, nets) in resets.items():
            file.write(f"reset {reset}: {len(nets['high'])} nets high-active, {len(nets['low'])} low-active\n")
        for row in rows:
            file.write("register {} reset {} -> {} on {}\n  D {} from {} ({})\n  reset net {} at {:.1f} um\n"
                       "  {}\n  spares {} at most {:.1f} um from the register\n".format(*row))
        file.write(f"spares used: {len(used)}\n")
    print(open(args.table).read())


if __name__ == "__main__":
    main()
