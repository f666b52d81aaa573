import re
import sys

CLOCKS = ("clk", "sys_clk")
CONDITIONS = {"ss": "SS, 0.63 V, 100 C", "tt": "TT, 0.7 V, 25 C", "ff": "FF, 0.77 V, 0 C"}


def fail(message):
    print(f"liberty.py: {message}")
    sys.exit(1)


def pin_group(text, pin):
    start = text.find(f'    pin("{pin}") {{\n')
    if start < 0:
        fail(f"no pin {pin}")
    end = text.find("\n    }\n", start)
    return start, end


# rising clock-tree path at the smallest input transition, as the model gives it
def tree_path(group, kind):
    match = re.search(r"timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\(\"([-0-9.]+)," % kind,
                      group)
    if not match:
        fail(f"no {kind}_clock_tree_path rise table")
    return float(match.group(1))


def main():
    if len(sys.argv) != 6:
        fail("usage: liberty.py RAW_LIB RAW_LEF CORNER TARGET LIB")
    raw, lef, corner, target, out = sys.argv[1:]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", open(lef).read(), re.M)
    if not size:
        fail(f"{lef}: no SIZE")
    text = open(raw).read()
    lines = text.splitlines(True)
    if not lines[0].startswith("/*") or "library (" not in lines[1]:
        fail(f"{raw}: unexpected head {lines[0][:40]!r}")
    text = "".join(lines[1:])

    insertion = {}
    for clock in CLOCKS:
        start, end = pin_group(text, clock)
        group = text[start:end]
        if "clock : true;" not in group:
            fail(f"{clock} is no clock pin")
        insertion[clock] = (tree_path(group, "min"), tree_path(group, "max"))

    # the footprint, where the model gives the cells' area
    text, count = re.subn(r"^    area : [0-9.]+;$", f"    area : {float(size.group(1)) * float(size.group(2)):.3f};",
                          text, count=1, flags=re.M)
    if count != 1:
        fail("no cell area")

    # the insertion delay as attributes of the clock pins, beside the model's own tree-path tables
    defines = "  define (insertion_delay_min, pin, float);\n  define (insertion_delay_max, pin, float);\n"
    anchor = text.find("  capacitive_load_unit")
    if anchor < 0:
        fail("no capacitive_load_unit")
    text = text[:anchor] + defines + text[anchor:]
    for clock in CLOCKS:
        start, end = pin_group(text, clock)
        head = text.find("\n", start) + 1
        least, most = insertion[clock]
        text = (text[:head] + f"      insertion_delay_min : {least:.2f};\n"
                f"      insertion_delay_max : {most:.2f};\n" + text[head:])

    title = (f"/* {target} writes this model of babbler_vlc at {CONDITIONS[corner]}, from the final layout in "
             "mode func */\n")
    open(out, "w").write(title + text)
    print(f"liberty {corner}: " + ", ".join(f"{clock} insertion {least:.1f} to {most:.1f} ps"
                                            for clock, (least, most) in insertion.items()))


if __name__ == "__main__":
    main()
