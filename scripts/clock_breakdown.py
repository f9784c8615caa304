#!/usr/bin/env python3
"""Clock network power by part, and the registers on ungated leaves.

Joins the tables of scripts/clock_breakdown.tcl with the power check's
per-instance table (power/instances.tsv) and activity (activity/activity.tcl)
of one sign-off run, and writes:
  parts.tsv       cells, pin and wire capacitance (pF), internal, switching
                  and total power (mW) of each part of the clock network
  ungated.tsv     each register on an ungated core_clk leaf, with its data
                  toggles per clock cycle
  ungated_groups.tsv  the same by register name without its bit index
and prints the parts table and the sum against the run's clock_power_mw.

Usage: clock_breakdown.py BREAKDOWN_DIR SIGNOFF_RUN_DIR
It fails when a table or figure is missing, when a clock cell has no power
row, or when the parts do not add up to clock_power_mw within 1 uW.
"""
import collections
import json
import re
import sys

PARTS = [
    ("trunk", "trunk buffer at the pin"),
    ("node", "H-tree nodes"),
    ("tile_driver", "tile drivers"),
    ("pad", "balance pads"),
    ("gate_copy", "clock gates and their copies"),
    ("stand_in", "ungated cluster stand-ins, no spare flop"),
    ("stand_in_spare", "ungated cluster stand-ins, with spare flops"),
    ("leaf", "leaf buffers, gated"),
    ("leaf_ungated", "leaf buffers, ungated, no spare flop"),
    ("leaf_spare", "leaf buffers, ungated, with spare flops"),
    ("host_tree", "host_clk tree"),
]


def fail(message):
    print("clock_breakdown: FAIL: " + message)
    sys.exit(1)


def read_tsv(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(str(error))
    if not lines:
        fail(path + " is empty")
    header = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail("%s:%d: %d fields, %d expected" % (path, number, len(fields), len(header)))
        rows.append(dict(zip(header, fields)))
    return rows


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 3:
        fail("usage: clock_breakdown.py BREAKDOWN_DIR SIGNOFF_RUN_DIR")
    breakdown, run = sys.argv[1:]
    cells = read_tsv(breakdown + "/clock_cells.tsv")
    sinks = read_tsv(breakdown + "/clock_sinks.tsv")
    power = {plain(row["instance"]): row for row in read_tsv(run + "/power/instances.tsv")}
    try:
        with open(run + "/report.json") as handle:
            report = json.load(handle)
        clock_mw = float(report["figures"]["clock_power_mw"]["value"]
                         if isinstance(report["figures"]["clock_power_mw"], dict)
                         else report["figures"]["clock_power_mw"])
        period_ns = None
    except (OSError, KeyError, ValueError, TypeError) as error:
        fail("no clock_power_mw in %s/report.json: %s" % (run, error))

    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    try:
        with open(run + "/activity/activity.tcl") as handle:
            for line in handle:
                found = pattern.match(line.rstrip("\n"))
                if found:
                    activity[found.group(1).replace("\\", "")] = float(found.group(2))
    except OSError as error:
        fail(str(error))
    if "core_clk" not in activity:
        fail("no core_clk activity in the run")
    clock_toggles = activity["core_clk"]

    # Which leaves drive spare flops, and which leaves are ungated
    ungated_leaf = {}
    spare_root = {}
    for sink in sinks:
        if plain(sink["pin"]).startswith("spare_"):
            spare_root[sink["root"]] = True
        if sink["root"] == "host_clk":
            continue
        if sink["gated"] == "0":
            ungated_leaf[sink["driver"]] = True

    totals = collections.OrderedDict((key, collections.Counter()) for key, _ in PARTS)
    for cell in cells:
        part = cell["part"]
        if part == "leaf" and cell["cell"] in ungated_leaf:
            part = "leaf_spare" if int(cell["spare_flop_loads"]) else "leaf_ungated"
        if part == "stand_in" and cell["cell"] in spare_root:
            part = "stand_in_spare"
        if part not in totals:
            fail("cell %s of part %s has no place in the table" % (cell["cell"], part))
        row = power.get(plain(cell["cell"]))
        if row is None:
            fail("no power row for clock cell " + cell["cell"])
        total = totals[part]
        total["cells"] += 1
        total["loads"] += int(cell["loads"])
        total["registers"] += int(cell["register_loads"])
        total["spares"] += int(cell["spare_flop_loads"])
        total["pin_pf"] += float(cell["pin_cap_pf"])
        total["wire_pf"] += float(cell["wire_cap_pf"])
        total["internal_mw"] += float(row["internal_w"]) * 1e3
        total["switching_mw"] += float(row["switching_w"]) * 1e3
        total["total_mw"] += float(row["total_w"]) * 1e3

    with open(breakdown + "/parts.tsv", "w") as handle:
        handle.write("part\tcells\tloads\tregister_loads\tspare_flop_loads\tpin_cap_pf\twire_cap_pf\t"
                     "internal_mw\tswitching_mw\ttotal_mw\n")
        for key, label in PARTS:
            t = totals[key]
            handle.write("%s\t%d\t%d\t%d\t%d\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\n" % (
                key, t["cells"], t["loads"], t["registers"], t["spares"], t["pin_pf"], t["wire_pf"],
                t["internal_mw"], t["switching_mw"], t["total_mw"]))
    print("%-42s %6s %6s %8s %8s %8s %8s %8s" % ("part", "cells", "regs", "pin pF", "wire pF",
                                                  "int mW", "sw mW", "mW"))
    summed = collections.Counter()
    for key, label in PARTS:
        t = totals[key]
        summed.update(t)
        print("%-42s %6d %6d %8.3f %8.3f %8.3f %8.3f %8.3f" % (
            label, t["cells"], t["registers"], t["pin_pf"], t["wire_pf"], t["internal_mw"],
            t["switching_mw"], t["total_mw"]))
    print("%-42s %6d %6d %8.3f %8.3f %8.3f %8.3f %8.3f" % (
        "sum", summed["cells"], summed["registers"], summed["pin_pf"], summed["wire_pf"],
        summed["internal_mw"], summed["switching_mw"], summed["total_mw"]))
    print("clock_breakdown: parts sum to %.3f mW, the run's clock_power_mw is %.3f mW" % (
        summed["total_mw"], clock_mw))
    if abs(summed["total_mw"] - clock_mw) > 0.001:
        fail("the parts do not add up to clock_power_mw")

    # Registers on ungated core_clk leaves and how often their data changes
    groups = collections.OrderedDict()
    with open(breakdown + "/ungated.tsv", "w") as handle:
        handle.write("register\tmaster\tleaf\tclock_toggles_per_s\tq_toggles_per_cycle\n")
        for sink in sinks:
            if sink["root"] == "host_clk" or sink["gated"] != "0":
                continue
            inst, _, pin = plain(sink["pin"]).rpartition("/")
            if sink["master"].startswith("sky130_sram"):
                continue
            q = activity.get(inst + ".Q")
            if q is None:
                fail("no Q activity for register " + inst)
            ck = activity.get(inst + "." + pin)
            if ck is None:
                fail("no clock activity for register " + inst)
            # Toggles per clock cycle: two toggles of the clock make a cycle
            per_cycle = q / (clock_toggles / 2.0)
            handle.write("%s\t%s\t%s\t%.4g\t%.5f\n" % (inst, sink["master"], sink["driver"], ck, per_cycle))
            group = re.sub(r"\[\d+\]", "[]", inst.split("$")[0])
            if inst.startswith("spare_"):
                group = "spare_flops"
            entry = groups.setdefault(group, [0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += per_cycle
            entry[2] = max(entry[2], per_cycle)
    with open(breakdown + "/ungated_groups.tsv", "w") as handle:
        handle.write("register\tbits\tmean_toggles_per_cycle\tmost_toggles_per_cycle\n")
        for group, (bits, summed_rate, most) in sorted(groups.items(), key=lambda item: -item[1][0]):
            handle.write("%s\t%d\t%.5f\t%.5f\n" % (group, bits, summed_rate / bits, most))
    count = sum(entry[0] for entry in groups.values())
    print("clock_breakdown: %d registers on ungated core_clk leaves in %d groups" % (count, len(groups)))


if __name__ == "__main__":
    main()
