import re
import sys

LOAD_FF = 4.0
TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^)]*)\)\s*;')
GROUPS = [("q_ inputs", r"^q_", "input"), ("q_ outputs", r"^q_", "output"),
          ("m_axis_ inputs", r"^m_axis_", "input"), ("m_axis_ outputs", r"^m_axis_", "output"),
          ("cfg_ inputs", r"^cfg_", "input"), ("cfg_ outputs", r"^cfg_", "output"),
          ("scan inputs", r"^scan_in", "input"), ("scan outputs", r"^scan_out", "output"),
          ("resets", r"rst_n$", "input")]


def fail(message):
    print(f"compare.py: {message}")
    sys.exit(1)


def parse(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", "")
    root = {"kind": "file", "name": "", "attrs": {}, "children": []}
    stack = [root]
    for match in TOKEN.finditer(text):
        if match.group(1):
            group = {"kind": match.group(1), "name": match.group(2).strip('" '), "attrs": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif match.group(0) == "}":
            stack.pop()
        elif match.group(3):
            stack[-1]["attrs"][match.group(3)] = match.group(4).strip().strip('"')
        else:
            stack[-1]["attrs"][match.group(5)] = match.group(6)
    if len(stack) != 1:
        fail(f"{path}: unbalanced groups")
    return root


def numbers(text):
    return [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', text)]


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = next((i for i in range(1, len(axis)) if axis[i] >= value), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


# a table at zero transitions and the output load
def evaluate(table, templates):
    values = numbers(table["attrs"]["values"])
    if table["name"] == "scalar":
        return values[0][0]
    template = templates[table["name"]]
    point = {"input_net_transition": 0.0, "related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
             "total_output_net_capacitance": LOAD_FF}
    axes = []
    for number in ("1", "2"):
        variable = template["attrs"].get(f"variable_{number}")
        if variable:
            index = table["attrs"].get(f"index_{number}", template["attrs"].get(f"index_{number}"))
            axes.append((numbers(index)[0], point[variable]))
    if len(axes) == 1:
        axes.append(([0.0], 0.0))
        values = [[value] for value in values[0]]
    (r0, r1, rf), (c0, c1, cf) = (interpolate(axis, value) for axis, value in axes)
    top = values[r0][c0] + (values[r0][c1] - values[r0][c0]) * cf
    bottom = values[r1][c0] + (values[r1][c1] - values[r1][c0]) * cf
    return top + (bottom - top) * rf


def model_figures(path):
    library = parse(path)["children"][0]
    templates = {g["name"]: g for g in library["children"] if g["kind"] == "lu_table_template"}
    cell = next(g for g in library["children"] if g["kind"] == "cell")
    pins = [g for g in cell["children"] if g["kind"] == "pin"]
    pins += [p for b in cell["children"] if b["kind"] == "bus" for p in b["children"] if p["kind"] == "pin"]
    figures = {}
    for pin in pins:
        found = {}
        for timing in (g for g in pin["children"] if g["kind"] == "timing"):
            kind = timing["attrs"].get("timing_type")
            early = "sdf_cond" in timing["attrs"]
            tables = [evaluate(t, templates) for t in timing["children"]
                      if t["kind"] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")]
            if not tables:
                continue
            if kind == "setup_rising":
                found["setup"] = max(found.get("setup", -1e9), *tables)
            elif kind == "hold_rising":
                found["hold"] = max(found.get("hold", -1e9), *tables)
            elif kind == "rising_edge" and not early:
                found["late"] = max(found.get("late", -1e9), *tables)
            elif kind == "rising_edge" and early:
                found["early"] = min(found.get("early", 1e9), *tables)
        figures[pin["name"]] = found
    return figures


def block_figures(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) != 7:
            fail(f"{path}: cannot read '{line.strip()}'")
        port = words[0]
        figures[port] = {}
        for kind, value in ((words[1], words[2]), (words[4], words[5])):
            if value != "-":
                figures[port][kind] = float(value)
        figures[port]["direction"] = "input" if words[1] == "setup" else "output"
    return figures


def main():
    if len(sys.argv) != 4:
        fail("usage: compare.py LIB BLOCK_FIGURES REPORT")
    lib, block_path, report = sys.argv[1:]
    model = model_figures(lib)
    block = block_figures(block_path)
    rows, stats = [], {}
    for port in sorted(block):
        kinds = ("setup", "hold") if block[port]["direction"] == "input" else ("late", "early")
        for kind in kinds:
            if kind not in block[port] or kind not in model.get(port, {}):
                continue
            difference = model[port][kind] - block[port][kind]
            rows.append(f"{port:24s} {kind:6s} {model[port][kind]:9.2f} {block[port][kind]:9.2f} {difference:8.2f}")
            for group, pattern, direction in GROUPS:
                if re.search(pattern, port) and direction == block[port]["direction"]:
                    stats.setdefault((group, kind), []).append(difference)
    summary = []
    for group, pattern, direction in GROUPS:
        for kind in ("setup", "hold", "late", "early"):
            values = stats.get((group, kind))
            if values:
                summary.append(f"{group:16s} {kind:6s} ports {len(values):4d}  model - block: "
                               f"{min(values):8.2f} to {max(values):8.2f} ps, mean {sum(values) / len(values):8.2f}")
    with open(report, "w") as out:
        out.write("\n".join(summary) + "\n\n")
        out.write(f"{'port':24s} {'figure':6s} {'model':>9s} {'block':>9s} {'diff':>8s}\n")
        out.write("\n".join(rows) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
