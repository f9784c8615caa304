#!/usr/bin/env python3
"""Where global routing overflows, and whose wires and cells stand there.

usage: congestion_units.py CONGESTION_REPORT NETS_TSV PLACES_TSV

Reads the router's congestion report and the two files of
scripts/congestion_nets.tcl. Prints the overflow of the report by area of the
3 x 3 macro grid (strips, macro rows and columns, and the channels between
them) and direction; for the three worst areas, the share of their overflow on
nets of two pins and by the nets' span along the crowded direction; and the
row band of the FFT lanes' registers, multipliers apart, and of two other
units that the report names. An entry or net that cannot be read stops it.
"""

import collections
import re
import sys

ENTRY = re.compile(r"violation type: (\w+) congestion\s*srcs: (.*?)\n\s*comment: capacity:(\d+) usage:(\d+) "
                   r"congestion:(\d+)\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def fail(message):
    sys.exit(f"congestion_units: FAIL: {message}")


def read_tsv(path, columns):
    rows = []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != columns:
            fail(f"{path} line {number} has {len(fields)} fields, {columns} expected")
        rows.append(fields)
    if not rows:
        fail(f"{path} is empty")
    return rows


def bands(macros, axis):
    """Bands along one axis: strips, macro spans and the channels between them."""
    low, high = (0, 2) if axis == "x" else (1, 3)
    spans = sorted({(m[low], m[high]) for m in macros})
    if len(spans) != 3:
        fail(f"{len(spans)} macro spans along {axis}, 3 expected")
    names = ("W", "col1", "ch12", "col2", "ch23", "col3", "E") if axis == "x" else \
            ("S", "row1", "ch12", "row2", "ch23", "row3", "N")
    edges = [-1e9, spans[0][0], spans[0][1], spans[1][0], spans[1][1], spans[2][0], spans[2][1], 1e9]
    return [(edges[i], edges[i + 1], names[i]) for i in range(7)]


def band_of(value, table):
    for low, high, name in table:
        if low <= value < high:
            return name
    fail(f"{value} lies in no band")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    report_path, nets_path, places_path = sys.argv[1:]

    places = read_tsv(places_path, 7)
    macros = [tuple(map(float, row[3:7])) for row in places if row[2] == "macro"]
    if len(macros) != 9:
        fail(f"{len(macros)} macros in {places_path}, 9 expected")
    xbands, ybands = bands(macros, "x"), bands(macros, "y")

    def area(x, y):
        column, row = band_of(x, xbands), band_of(y, ybands)
        strips = {"W": "west strip", "E": "east strip", "S": "south strip", "N": "north strip"}
        column_name = strips.get(column) or (f"column channel {column[2]}-{column[3]}" if column.startswith("ch")
                                             else f"column {column[3]}")
        row_name = strips.get(row) or (f"row channel {row[2]}-{row[3]}" if row.startswith("ch") else f"row {row[3]}")
        if column.startswith("ch") and row.startswith("ch"):
            return f"cross of {column_name} and {row_name}"
        if row in strips or row.startswith("ch"):
            return f"{row_name} along {column_name}"
        return f"{column_name} beside {row_name}"

    nets = {}
    for row in read_tsv(nets_path, 9):
        nets[row[0].replace("\\", "")] = (row[1], int(row[3]), *map(float, row[4:8]))

    text = open(report_path).read()
    entries = ENTRY.findall(text)
    if text.count("violation type:") != len(entries):
        fail(f"{text.count('violation type:') - len(entries)} entries of {report_path} not read")
    if not entries:
        fail(f"no entry in {report_path}")

    by_area = collections.Counter()
    shares = collections.defaultdict(collections.Counter)
    total = 0
    for kind, sources, _capacity, _usage, over, x0, y0, x1, y1 in entries:
        over = int(over)
        total += over
        where = (area((float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2), kind.lower())
        by_area[where] += over
        names = [name.replace("\\", "") for name in re.findall(r"net:(\S+)", sources)]
        if not names:
            fail(f"an entry at ({x0}, {y0}) names no net")
        for name in names:
            if name not in nets:
                fail(f"net {name} of the report is not in {nets_path}")
            _kind, pins, nx0, ny0, nx1, ny1 = nets[name]
            span = nx1 - nx0 if kind == "Horizontal" else ny1 - ny0
            weight = over / len(names)
            shares[where]["two pins" if pins == 2 else "three pins or more"] += weight
            shares[where]["span under 150 um" if span < 150 else
                          "span 150 to 400 um" if span < 400 else "span 400 um or more"] += weight

    print(f"congestion_units: {len(entries)} crowded gcells, overflow {total} in the report")
    print("congestion_units: overflow by area and direction")
    for (where, kind), over in by_area.most_common(10):
        print(f"  {over:6d}  {100.0 * over / total:5.1f}%  {kind:10s}  {where}")
    for where in [key for key, _ in by_area.most_common(3)]:
        parts = ", ".join(f"{name} {100.0 * value / by_area[where]:.0f}%" for name, value in
                          sorted(shares[where].items()))
        print(f"congestion_units: {where[0]} ({where[1]}): {parts}")

    groups = collections.defaultdict(collections.Counter)
    for name, _master, kind, x0, y0, x1, y1 in places:
        if kind != "cell":
            continue
        name = name.replace("\\", "")
        lane = re.match(r"u_fft_ctrl\.g_lane\[(\d)\]\.g_on\.u_lane\.(u_mul_|prod_)?", name)
        if lane:
            group = f"lane {lane.group(1)} " + ("multiplier registers" if lane.group(2) else "other registers")
        elif name.startswith("u_capture.u_recip."):
            group = "capture reciprocal registers"
        elif name.startswith("u_fft_ctrl.u_search."):
            group = "peak search registers"
        else:
            continue
        groups[group][band_of((float(y0) + float(y1)) / 2, ybands)] += 1
    if not any(group.startswith("lane 1") for group in groups):
        fail(f"no register of lane 1 in {places_path}")
    print("congestion_units: registers by row band (S, row1, ch12 = channel between rows 1 and 2, row2, ch23, row3, N)")
    for group in sorted(groups):
        counts = groups[group]
        print(f"  {group:32s} " + "  ".join(f"{band} {counts[band]}" for _, _, band in ybands if counts[band]))


main()
