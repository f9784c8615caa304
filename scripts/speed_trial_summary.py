#!/usr/bin/env python3
"""Slow endpoints of several draws, by path family."""

import csv
import re
import sys

# Path families by startpoint and endpoint, first match wins
FAMILIES = [
    ("reset recovery", r"", r"/(RESET_B|SET_B)$"),
    ("lane multiplier tree", r"u_lane\.(v_q|w_re_q|w_im_q)", r"u_lane\.u_mul_\w+\.(sum|carry)_q"),
    ("lane product adder", r"u_lane\.u_mul_\w+\.(sum|carry)_q", r"u_lane\.prod_\w+_q"),
    ("lane butterfly sum", r"u_lane\.(prod|base)_\w+_q", r"u_lane\.sum_\w+_q"),
    ("lane, other", r"", r"u_lane\."),
    ("reciprocal seed", r"", r"u_recip\.(seed|norm|zeros)_q"),
    ("reciprocal inverse into scale", r"u_recip\.inverse", r"u_mul_scale"),
    ("reciprocal, inside", r"u_recip\.", r"u_recip\."),
    ("capture scale products", r"", r"u_capture\.u_mul_scale"),
    ("FIFO read pointer into reply", r"u_fifo_in\.rd_", r"u_host\.reply"),
    ("host reply, other", r"", r"u_host\.reply"),
    ("snapshot bank address", r"", r"u_snap\d\.u_sram/addr"),
    ("working bank pins", r"", r"u_work\d\.u_sram/"),
    ("coefficient bank pins", r"", r"u_coef\.u_sram/"),
    ("peak search", r"", r"u_search\."),
    ("divider", r"", r"u_divider\."),
    ("rotator", r"", r"u_cordic\."),
]


def family(start, end):
    for name, start_pattern, end_pattern in FAMILIES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    unit = re.sub(r"\\", "", end).split(".")[0].split("/")[0]
    return "other, " + unit


def print_table(rows):
    heads = ["Family", "Ends", "Draws", "Worst (ns)", "Draw", "Logic", "Repeaters", "Nets", "Span (um)", "Length (um)"]
    widths = [max(len(head), *(len(row[index]) for row in rows)) for index, head in enumerate(heads)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule)


def main():
    arguments = sys.argv[1:]
    rst = bool(arguments) and arguments[0] == "--rst"
    if rst:
        arguments = arguments[1:]
    if len(arguments) < 2:
        sys.exit("usage: speed_trial_summary.py [--rst] LIMIT DRAW=FILE...")
    limit = float(arguments[0])
    worst = {}
    for argument in arguments[1:]:
        draw, path = argument.split("=", 1)
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if not rows and "endpoints" not in open(path).readline():
            sys.exit(f"speed_trial_summary: {path} has no header")
        for row in rows:
            slack = float(row["slack"])
            if slack >= limit:
                continue
            name = family(row["startpoint"], row["endpoint"])
            entry = worst.setdefault(name, {"ends": set(), "draws": set(), "row": None, "draw": None})
            entry["ends"].add(row["endpoint"])
            entry["draws"].add(draw)
            if entry["row"] is None or slack < float(entry["row"]["slack"]):
                entry["row"] = row
                entry["draw"] = draw
    ordered = sorted(worst.items(), key=lambda item: float(item[1]["row"]["slack"]))
    if not ordered:
        sys.exit(f"speed_trial_summary: no endpoint under {limit} ns")
    if rst:
        print_table([[name, str(len(entry["ends"])), str(len(entry["draws"])), entry["row"]["slack"], entry["draw"],
                      entry["row"]["logic_ns"], entry["row"]["repeater_ns"], entry["row"]["net_ns"],
                      entry["row"]["span_um"], entry["row"]["path_um"]] for name, entry in ordered])
        return
    print(f"family\tendpoints\tdraws\tworst_slack\tworst_draw\tlogic_ns\trepeater_ns\tnet_ns\tspan_um\tpath_um\tworst_startpoint\tworst_endpoint")
    for name, entry in ordered:
        row = entry["row"]
        print(f"{name}\t{len(entry['ends'])}\t{len(entry['draws'])}\t{row['slack']}\t{entry['draw']}\t{row['logic_ns']}\t"
              f"{row['repeater_ns']}\t{row['net_ns']}\t{row['span_um']}\t{row['path_um']}\t{row['startpoint']}\t{row['endpoint']}")


if __name__ == "__main__":
    main()
