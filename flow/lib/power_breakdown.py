#!/usr/bin/env python3
"""Power of a signed-off layout by unit and by kind, from the power check's instance table.

usage: power_breakdown.py INSTANCES_TSV ACTIVITY_TCL LIMITS_TOML

Prints two RST tables. The stated SRAM powers of the limits file are added per master, as the power
check adds them; the SRAM access share is the duty of each macro's ce_in pin in the workload activity.
"""
import re
import sys
import tomllib
from collections import defaultdict

MACROS = ("fakeram7_64x256", "fakeram_256x64", "fakeram7_128x64")
UNITS = {
    "g_lane": "lanes and coefficient banks", "g_sb": "slice buffer", "g_ctx": "context", "g_hdr": "header records",
    "u_ingress": "ingress", "u_header": "header", "u_nal_writer": "NAL writer", "u_packer": "packer",
    "u_mb_control": "macroblock control", "u_slice_header": "slice header", "u_cdc": "clock crossing",
    "u_regs": "register port",
}


def kind_of(name, cell):
    if cell in MACROS:
        return "sram"
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    top = name.split(".")[0]
    if base.startswith("ICG") or top.startswith(("clk_", "clkbuf_", "clkload")):
        return "clock tree"
    if base.startswith(("HB",)) or top.startswith("hold"):
        return "hold buffers"
    if base.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "registers"
    return "combinational"


def unit_of(name):
    top = re.sub(r"\[\d+\]$", "", name.split(".")[0])
    return UNITS.get(top, "flow-inserted")


def main():
    instances, activity, limits = sys.argv[1:4]
    stated = tomllib.load(open(limits, "rb"))["power"]["macro_mw"]
    duty = {}
    for line in open(activity):
        match = re.match(r'set "::so::activity\((.*)\.ce_in\)" \{(\S+) (\S+)\}', line)
        if match:
            duty[match.group(1).replace("\\", "")] = float(match.group(3))

    by_kind = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    leakage = defaultdict(float)
    access = defaultdict(list)
    with open(instances) as table:
        next(table)
        for line in table:
            name, cell, internal, switching, leak, total = line.rstrip("\n").split("\t")
            internal, switching, leak = (1000 * float(value) for value in (internal, switching, leak))
            kind = kind_of(name, cell)
            unit = unit_of(name)
            if kind == "sram":
                by_kind["SRAM clock pins (typical view)"] += internal + switching
                by_kind["SRAM stated power"] += stated[cell]
                leakage["SRAM"] += leak
                by_unit[unit]["sram"] += internal + switching + leak + stated[cell]
                access[cell].append((name, duty.get(name), internal + switching))
            else:
                by_kind[kind] += internal + switching
                leakage["standard cells"] += leak
                by_unit[unit]["cells"] += internal + switching + leak

    total = sum(by_kind.values()) + sum(leakage.values())
    print(".. list-table:: by kind\n   :header-rows: 1\n\n   * - kind\n     - mW\n     - share")
    rows = list(by_kind.items()) + [(f"leakage, {part}", value) for part, value in leakage.items()]
    for kind, value in rows:
        print(f"   * - {kind}\n     - {value:.2f}\n     - {100 * value / total:.1f}%")
    print(f"   * - block\n     - {total:.2f}\n     - 100%\n")

    print(".. list-table:: by unit\n   :header-rows: 1\n\n   * - unit\n     - standard cells (mW)\n"
          "     - SRAMs (mW)\n     - all (mW)")
    for unit, parts in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        print(f"   * - {unit}\n     - {parts['cells']:.2f}\n     - {parts['sram']:.2f}\n"
              f"     - {parts['cells'] + parts['sram']:.2f}")
    print()
    print(".. list-table:: SRAM clock pins and accesses\n   :header-rows: 1\n\n   * - master\n     - count\n"
          "     - cycles with ce_in (mean, range)\n     - clock pins (mW)")
    for cell, entries in access.items():
        duties = [entry[1] for entry in entries if entry[1] is not None]
        if len(duties) != len(entries):
            continue
        print(f"   * - ``{cell}``\n     - {len(entries)}\n     - {100 * sum(duties) / len(duties):.1f}% "
              f"({100 * min(duties):.1f} to {100 * max(duties):.1f}%)\n     - {sum(entry[2] for entry in entries):.2f}")
    print()
    missing = [cell for cell, entries in access.items() if any(entry[1] is None for entry in entries)]
    if missing:
        sys.exit(f"no ce_in activity for a macro of {', '.join(missing)}")


if __name__ == "__main__":
    main()
