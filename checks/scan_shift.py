import os
import re
import sys

CHAINS = 17
CLOCK_OF_CHAIN = ["clk"] * 16 + ["sys_clk"]
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
CLOCK_GATE = re.compile(r"^ICG")
FIRST_STAGE = re.compile(r"sync_stage1")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")


def fail(message):
    print(f"SCAN FAIL  {message}")
    sys.exit(1)


def parse_netlist(path):
    text = open(path).read()
    body = re.search(r"^module\s+\w+\s*\(.*?\);(.*)^endmodule", text, re.M | re.S)
    if not body:
        fail(f"{path}: no module")
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*?)\);\s*$", re.M | re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for match in statement.finditer(body.group(1)):
        master, name, connections = match.groups()
        pins = {p: n.strip() for p, n in pin.findall(connections) if "{" not in n}
        instances[name.strip()] = (master, pins)
    if re.search(r"^\s*assign\b", body.group(1), re.M):
        fail(f"{path}: assign statements, which this tracer does not follow")
    starts = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", body.group(1), re.M)
    if len(starts) != len(instances):
        fail(f"{path}: {len(starts)} instance statements, {len(instances)} parsed")
    return instances


def index(instances):
    loads, drivers = {}, {}
    for name, (master, pins) in instances.items():
        for p, net in pins.items():
            if not net:
                continue
            if p in OUTPUTS:
                drivers[net] = (name, p)
            else:
                loads.setdefault(net, []).append((name, p))
    return loads, drivers


# scan inputs and scan output ports behind buffers and inverters
def next_stops(net, instances, loads):
    stops, seen, todo = [], set(), [(net, 0)]
    while todo:
        net, inverted = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        port = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if port:
            stops.append(("port", int(port.group(1)), inverted))
        for name, p in loads.get(net, []):
            master, pins = instances[name]
            if SCAN_FLOP.match(master) and p == "SI":
                stops.append(("flop", name, inverted))
            elif p == "A" and BUFFER.match(master) and "Y" in pins:
                todo.append((pins["Y"], inverted))
            elif p == "A" and INVERTER.match(master) and "Y" in pins:
                todo.append((pins["Y"], inverted ^ 1))
    return stops


def clock_root(net, instances, drivers):
    for _ in range(64):
        if net in ("clk", "sys_clk"):
            return net
        if net not in drivers:
            return None
        master, pins = instances[drivers[net][0]]
        net = pins.get("CLK") if CLOCK_GATE.match(master) else pins.get("A")
        if net is None:
            return None
    return None


def trace(chain, instances, loads, drivers, placed, steps=None):
    flops, inverted, net = [], 0, f"scan_in[{chain}]"
    while True:
        stops = next_stops(net, instances, loads)
        if len(stops) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            kind = "breaks" if not stops else "forks to " + ", ".join(str(s[1]) for s in stops[:4])
            fail(f"chain {chain} {kind} after {where} ({len(flops)} flops)")
        kind, target, step = stops[0]
        inverted ^= step
        if kind == "port":
            if target != chain:
                fail(f"chain {chain} ends on scan_out[{target}]")
            return flops, inverted
        if target in placed:
            fail(f"{target} on chains {placed[target]} and {chain}")
        placed[target] = chain
        master, pins = instances[target]
        root = clock_root(pins.get("CLK", ""), instances, drivers)
        if root != CLOCK_OF_CHAIN[chain]:
            fail(f"chain {chain} holds {target} on clock {root}, not {CLOCK_OF_CHAIN[chain]}")
        flops.append(target)
        inverted ^= 1
        if steps is not None:
            steps.append(inverted)
        net = pins.get("QN")
        if not net:
            fail(f"{target} has no QN net")


def main():
    if len(sys.argv) != 3:
        fail("usage: scan_shift.py NETLIST OUT_DIR")
    netlist, out_dir = sys.argv[1:]
    if not os.path.isfile(netlist):
        fail(f"missing {netlist}")
    os.makedirs(out_dir, exist_ok=True)
    instances = parse_netlist(netlist)
    loads, drivers = index(instances)
    scan_flops = {n for n, (m, _) in instances.items() if SCAN_FLOP.match(m)}
    # spare flops for metal-only ECOs stay off the chains
    plain = sorted(n for n, (m, _) in instances.items() if PLAIN_FLOP.match(m) and not n.startswith("spare_"))
    if plain:
        fail(f"{len(plain)} flops or latches without scan, such as {plain[0]}")
    placed, chains = {}, []
    for chain in range(CHAINS):
        steps = []
        flops, inverted = trace(chain, instances, loads, drivers, placed, steps)
        if not flops:
            fail(f"chain {chain} holds no flop")
        if FIRST_STAGE.search(flops[-1]):
            fail(f"chain {chain} ends on a synchronizer's first stage, {flops[-1]}")
        chains.append((flops, inverted, steps))
        print(f"chain {chain:2d}  {CLOCK_OF_CHAIN[chain]:7s}  {len(flops):5d} flops  "
              f"{'inverting' if inverted else 'upright  '}  {flops[0]} .. {flops[-1]}")
    left = scan_flops - set(placed)
    if left:
        fail(f"{len(left)} scan flops on no chain, such as {sorted(left)[0]}")
    # inversion from scan_in to each flop's QN in the last column
    with open(os.path.join(out_dir, "chains.txt"), "w") as out:
        for chain, (flops, _, steps) in enumerate(chains):
            out.writelines(f"{chain} {position} {flop} {step}\n"
                           for position, (flop, step) in enumerate(zip(flops, steps)))
    with open(os.path.join(out_dir, "chains.svh"), "w") as out:
        out.write(f"localparam int CHAINS = {CHAINS};\n")
        out.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(len(f)) for f, _, _ in chains))
        out.write("localparam bit INVERT [CHAINS] = '{%s};\n" % ", ".join(str(i) for _, i, _ in chains))
        out.write("localparam bit ON_SYS_CLK [CHAINS] = '{%s};\n"
                  % ", ".join("1" if c == "sys_clk" else "0" for c in CLOCK_OF_CHAIN))
    print(f"traced {len(placed)} scan flops on {CHAINS} chains")


if __name__ == "__main__":
    main()
