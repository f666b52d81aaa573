import sys

import compare

# figures that move by less than this are rounding in the written tables
NOISE_PS = 0.05
LISTED = 12


def main(corner, before_path, after_path, report):
    before_templates, before_pins = compare.model_pins(before_path)
    after_templates, after_pins = compare.model_pins(after_path)
    if sorted(before_pins) != sorted(after_pins):
        gone = sorted(set(before_pins) - set(after_pins))
        new = sorted(set(after_pins) - set(before_pins))
        print(f"diff {corner}: FAIL, pins differ (gone {' '.join(gone) or 'none'}, new {' '.join(new) or 'none'})")
        return 1
    before = compare.model_figures(before_templates, before_pins, 0.0, 0.0)
    after = compare.model_figures(after_templates, after_pins, 0.0, 0.0)
    if sorted(before) != sorted(after):
        print(f"diff {corner}: FAIL, arcs differ ({len(before)} before, {len(after)} after)")
        return 1

    moved = sorted(((after[key] - before[key], key) for key in before if abs(after[key] - before[key]) >= NOISE_PS),
                   key=lambda item: -abs(item[0]))
    by_kind = {}
    for delta, (pin, kind, related) in moved:
        low, high = by_kind.get(kind, (0.0, 0.0))
        by_kind[kind] = (min(low, delta), max(high, delta))

    lines = [f"{corner}: {len(before)} figures at 0/0 ps, {len(moved)} moved by {NOISE_PS} ps or more"]
    for kind in compare.KINDS:
        if kind in by_kind:
            low, high = by_kind[kind]
            count = sum(1 for _, key in moved if key[1] == kind)
            lines.append(f"  {kind:5s} {count:4d} moved, {low:+.2f} to {high:+.2f} ps")
    for delta, (pin, kind, related) in moved:
        lines.append(f"  {pin} {kind} {related} {before[(pin, kind, related)]:.2f} -> "
                     f"{after[(pin, kind, related)]:.2f} ({delta:+.2f})")
    open(report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[:1 + len(by_kind) + LISTED]))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(*sys.argv[1:5]))
    except (compare.Unreadable, OSError, TypeError) as error:
        print(f"diff: FAIL, {error}")
        sys.exit(1)
