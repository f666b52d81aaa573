import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "checks"))
import scan_shift  # noqa: E402

sys.path.insert(0, os.path.dirname(__file__))
from abstract import literal, paragraph, simple_table  # noqa: E402


def main():
    if len(sys.argv) != 4:
        scan_shift.fail("usage: chains.py NETLIST TARGET TABLE")
    netlist, target, table = sys.argv[1:]
    if not os.path.isfile(netlist):
        scan_shift.fail(f"missing {netlist}")
    instances = scan_shift.parse_netlist(netlist)
    loads, drivers = scan_shift.index(instances)
    placed, rows = {}, []
    for chain in range(scan_shift.CHAINS):
        flops, inverted = scan_shift.trace(chain, instances, loads, drivers, placed)
        if not flops:
            scan_shift.fail(f"chain {chain} holds no flop")
        rows.append((chain, f"scan_in[{chain}]", f"scan_out[{chain}]", scan_shift.CLOCK_OF_CHAIN[chain],
                     len(flops), "yes" if inverted else "no", literal(flops[0]), literal(flops[-1])))
    scan_flops = sum(1 for master, _ in instances.values() if scan_shift.SCAN_FLOP.match(master))
    if scan_flops != len(placed):
        scan_shift.fail(f"{scan_flops - len(placed)} scan flops on no chain")
    title = "babbler_vlc scan chains"
    text = [f".. {target} writes this table from the final netlist of babbler_vlc\n\n",
            f"{title}\n{'=' * len(title)}\n\n",
            paragraph(f"The netlist holds {len(placed)} scan flops on {scan_shift.CHAINS} chains, which shift "
                      "with ``scan_en`` and ``test_mode`` at 1. Each chain runs from its first flop at the scan "
                      "input to its last flop at the scan output. An inverting chain delivers the complement of "
                      "the bits that were shifted in."),
            simple_table(("chain", "scan in", "scan out", "clock", "length", "inverting", "first flop",
                          "last flop"), rows)]
    open(table, "w").write("".join(text))
    print(f"chains: {len(placed)} flops on {scan_shift.CHAINS} chains")


if __name__ == "__main__":
    main()
