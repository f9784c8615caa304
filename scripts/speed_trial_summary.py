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


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: speed_trial_summary.py LIMIT DRAW=FILE...")
    limit = float(sys.argv[1])
    worst = {}
    for argument in sys.argv[2:]:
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
    print(f"family\tendpoints\tdraws\tworst_slack\tworst_draw\tlogic_ns\trepeater_ns\tnet_ns\tspan_um\tpath_um\tworst_startpoint\tworst_endpoint")
    for name, entry in sorted(worst.items(), key=lambda item: float(item[1]["row"]["slack"])):
        row = entry["row"]
        print(f"{name}\t{len(entry['ends'])}\t{len(entry['draws'])}\t{row['slack']}\t{entry['draw']}\t{row['logic_ns']}\t"
              f"{row['repeater_ns']}\t{row['net_ns']}\t{row['span_um']}\t{row['path_um']}\t{row['startpoint']}\t{row['endpoint']}")


if __name__ == "__main__":
    main()
