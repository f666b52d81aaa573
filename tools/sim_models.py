import glob
import os
import re
import sys


def fail(message):
    print(f"MODELS FAIL  {message}")
    sys.exit(1)


def masters(netlist):
    text = open(netlist).read()
    found = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M))
    return found - {"module", "input", "output", "wire", "inout", "assign"}


def main():
    if len(sys.argv) < 4:
        fail("usage: sim_models.py NETLIST OUT_DIR CELL_MODEL_DIR [MODEL...]")
    netlist, out_dir, model_dir, models = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    kit = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_*.v"))) + [os.path.join(model_dir, "empty.v")]
    for path in [netlist] + kit + models:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    if len(kit) < 6:
        fail(f"{model_dir} holds {len(kit) - 1} RVT model files, not 5")
    blocks = {}
    for path in kit:
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", open(path).read(), re.M | re.S):
            blocks[match.group(1)] = match.group(0)
    ours = set()
    for path in models:
        ours.update(re.findall(r"^module\s+(\w+)", open(path).read(), re.M))

    # other Vt flavours from RVT twins
    renamed = []
    for master in sorted(masters(netlist)):
        if master in ours or master in blocks:
            continue
        flavour = re.fullmatch(r"(\w+_ASAP7_75t_)(L|SL)", master)
        twin = flavour.group(1) + "R" if flavour else None
        if twin not in blocks:
            fail(f"no model for {master}")
        renamed.append("`timescale 1ns/10ps\n" + blocks[twin].replace(twin, master, 1))
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "cells.v"), "w") as out:
        out.write("\n\n".join(renamed) + "\n")
    with open(os.path.join(out_dir, "files.f"), "w") as out:
        out.write("\n".join(kit + [os.path.join(out_dir, "cells.v")] + models + [netlist]) + "\n")
    print(f"models: {len(renamed)} cells renamed from their RVT twins")


if __name__ == "__main__":
    main()
