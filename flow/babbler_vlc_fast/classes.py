import argparse
import csv
import math
import re

LANE = r"g_lane\[\d+\]\.u_lane\."

# Rules are tried in order and the first that matches takes the end. Ports, crossings and SRAMs come
# first, so that they are named as the cause wherever the path ends.
CLASSES = [
    ("port registers",
     "paths from an input port or to an output port (q_*, m_axis_*, cfg_*, scan ports)",
     lambda start, end, row: "/" not in row["startpoint"] or "/" not in row["endpoint"]),
    ("clock crossings",
     "clk to sys_clk and back, bounded by set_max_delay (vlc_cdc, vlc_regs)",
     lambda start, end, row: row["launch_clock"] != row["capture_clock"]),
    ("SRAM read data into the lanes",
     "bank_rdata0/1 of g_lane[*].g_set[*].u_bank into capture0/capture1 and beyond (vlc_lane)",
     lambda start, end, row: re.match(r"g_lane\[\d+\]\.g_set\[\d+\]\.u_bank\.u_macro$", start)),
    ("other SRAM read data",
     "hdr_rdata (u_hdr_mem), ctx_rdata (u_ctx_mem), sb_rdata (u_sb_mem)",
     lambda start, end, row: start.endswith(".u_macro")),
    ("SRAM inputs",
     "ce, we, addr and wdata of any SRAM (bank_ce, bank_addr, hdr_ce, ctx_addr, sb_addr)",
     lambda start, end, row: end.endswith(".u_macro")),
    ("configuration shadow copy",
     "vlc_cdc: mtu, width_mbs and height_mbs, loaded on load_finish with answer_copy_sync or set by rst",
     lambda start, end, row: re.match(r"u_cdc\.(mtu|width_mbs|height_mbs)\[", end)),
    ("reset fan-out",
     "rst from u_rst_sync (and sys_rst from u_sys_rst_sync) into synchronous resets",
     lambda start, end, row: re.match(r"u_(sys_)?rst_sync\.", start)),
    ("header availability",
     "vlc_header_avail: distance_next = mb_addr - slice_assumed into distance_assumed, then avail_assumed",
     lambda start, end, row: "u_header.u_avail." in end or "u_header.u_avail." in start),
    ("lane suffixLength and level code",
     "vlc_lane: suffix_length, many_coeffs and suffix_now into vlc_lane_level u_level, element_word/element_length",
     lambda start, end, row: re.match(LANE + r"(suffix_length|element_word|element_length)\[", end)),
    ("slice close at the MTU",
     "vlc_packer: tail_bits, tail_size, size_room, ep_count <= size_room as commit_now, phase DECIDE, "
     "dec_valid/dec_commit into vlc_mb_control",
     lambda start, end, row: re.match(r"u_packer\.(tail_bits|tail_size|size_room|dec_valid|dec_commit|dec_oversize"
                                      r"|ev_commit|wait_count|settle_close)", end)
     or re.match(r"u_packer\.(dec_valid|dec_commit|dec_oversize)", start)),
    ("lane load from the capture registers",
     "vlc_lane: pending_set/pending_kind select capture0/1 (bank_word), position_nz, total_coeff, below_top "
     "into entry_*, lead_*, block_*, run_mask, level_err",
     lambda start, end, row: re.match(LANE + r"(entry_|lead_(nz|neg|one|magnitude)|block_|run_mask|run_gap"
                                      r"|current_|trailing_|level_err)", end)),
    ("lane coeff_token, total_zeros and run_before",
     "vlc_lane: block_total, block_quarters, total_zeros, zeros_left into head_*, lead_word/length, zeros_*, "
     "run_word/run_length, tail_*",
     lambda start, end, row: re.match(LANE + r"(head_|lead_word|lead_length|zeros_|run_word|run_length"
                                      r"|run_zeros_left|tail_)", end)),
    ("lane chunk packing",
     "vlc_lane_pack: element_first selects base_count/first_length, window shift into queue, queue_count, "
     "pending_word",
     lambda start, end, row: re.match(LANE + r"u_pack\.", end)),
    ("other lane paths",
     "vlc_lane registers not named above (scan_step, element_valid)",
     lambda start, end, row: re.match(LANE, end)),
    ("ingress head beat",
     "vlc_ingress: skid_count selects head_data, header_wanted/fill_free give head_take, "
     "into skid_data, hold_data, g_total value",
     lambda start, end, row: end.startswith("u_ingress.")),
    ("header syntax and bit packing",
     "vlc_header outside availability: u_syntax delta_value, u_bitpack code, u_intra, u_mvpred",
     lambda start, end, row: end.startswith("u_header.")),
    ("packer",
     "vlc_packer outside the close decision: phase into acc, chunk_data, ep_count",
     lambda start, end, row: end.startswith("u_packer.")),
    ("NAL writer",
     "vlc_nal_writer: mark_ep into expand_count, fifo_rd into zero_one/zero_two",
     lambda start, end, row: end.startswith("u_nal_writer.")),
    ("control, configuration and slice header",
     "vlc_mb_control, vlc_slice_header, and the clk side of vlc_cdc and vlc_regs",
     lambda start, end, row: end.startswith(("u_mb_control.", "u_slice_header.", "u_cdc.", "u_regs."))),
]


def literal(text):
    return re.sub(r"[\w\[\]*./]*[_\[*.][\w\[\]*./]*", lambda match: f"``{match.group(0)}``", text)


def instance(pin):
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    return re.sub(r"\$.*$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ends")
    parser.add_argument("table")
    parser.add_argument("--margin", type=float, default=0.0)
    args = parser.parse_args()

    # an end timed in two path groups keeps its worst path
    worst = {}
    with open(args.ends) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            row["slack"] = float(row["slack"])
            if row["endpoint"] not in worst or row["slack"] < worst[row["endpoint"]]["slack"]:
                worst[row["endpoint"]] = row

    names = [name for name, _, _ in CLASSES] + ["unclassified"]
    members = {name: [] for name in names}
    for row in worst.values():
        start = instance(row["startpoint"])
        end = instance(row["endpoint"])
        for name, _, rule in CLASSES:
            if rule(start, end, row):
                members[name].append(row)
                break
        else:
            members["unclassified"].append(row)

    descriptions = {name: text for name, text, _ in CLASSES}
    descriptions["unclassified"] = "every end that no rule above takes"
    header = ["class", "failing ends", "worst slack (ps)", "TNS (ns)", "near ends", "example (worst end)"]
    table = []
    failing_total = 0
    tns_total = 0.0
    for name in names:
        rows = sorted(members[name], key=lambda row: row["slack"])
        failing = [row for row in rows if math.copysign(1.0, row["slack"]) < 0]
        tns = sum(row["slack"] for row in failing) / 1000
        failing_total += len(failing)
        tns_total += tns
        table.append([name, str(len(failing)), f"{rows[0]['slack']:+.1f}" if rows else "-", f"{tns:.3f}",
                      str(len(rows) - len(failing)),
                      f"``{instance(rows[0]['startpoint'])}`` to ``{instance(rows[0]['endpoint'])}``" if rows else "-"])
    overall = min((row["slack"] for row in worst.values()), default=None)
    table.append(["all", str(failing_total), "-" if overall is None else f"{overall:+.1f}", f"{tns_total:.3f}",
                  str(len(worst) - failing_total), ""])

    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + table:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
    lines.append("")
    lines.append(f"Near ends meet with less than {args.margin:g} ps to spare. A class without a failing or near "
                 "end shows a dash.")
    lines.append("")
    for name in names:
        lines.append(f"- {name}: {literal(descriptions[name])}")
    unclassified = sorted(members["unclassified"], key=lambda row: row["slack"])
    if unclassified:
        lines.append("")
        lines.append("Unclassified ends:")
        lines.append("")
        for row in unclassified:
            lines.append(f"- {row['slack']:+.1f} ps, ``{row['startpoint']}`` to ``{row['endpoint']}``")
    with open(args.table, "w") as file:
        file.write("\n".join(lines).rstrip() + "\n")


if __name__ == "__main__":
    main()
