#!/usr/bin/env python3
"""Routing capacity budget of a floorplan, by channel and strip.

usage: capacity_budget.py PLAN DUMP_DIR GLOBAL_ROUTE_LOG [CONGESTION_REPORT]

PLAN describes the floorplan: the core, the widths of the channels and strips
between and beside the macro columns and rows, each macro's grid place and
orientation, the channel widths of the floorplan that the placement was
made on, and any unit moved into a region (see runs/floorplan_budget).
DUMP_DIR holds what scripts/budget_dump.tcl wrote from the synthesized
netlist's floorplan (cells.tsv, nets.tsv), placed.tsv written by the same
script from a detailed placement, whose cell places are kept (moved with
their channel where the widths differ), and macro.lef. The global route log
gives the tracks that the router keeps on each layer.

Each signal net is split into the connections of a spanning tree, and each
connection runs in straight legs through the channels and strips, round the
macros by the shortest way. A corridor (a channel or strip in its routing
direction) is judged at cuts one gcell apart wherever it runs beside a macro
row or column: the wires that pass the cut against the tracks that the
global router keeps across the corridor. Given the router's congestion
report, the estimate is set beside the router's overflow by area.
"""

import collections
import heapq
import math
import re
import sys

GCELL = 6.9

# Wires a cut carries for each connection that crosses it. A spanning tree
# of the synthesized nets overstates the routed Steiner trees; 0.85 brought
# the estimate of release 2.0's flow of record to its router's total (5,912
# against 6,802) and was then held for every candidate.
DEMAND = 0.85

NAMES_X = ("W", "col1", "ch12", "col2", "ch23", "col3", "E")
NAMES_Y = ("S", "row1", "ch12", "row2", "ch23", "row3", "N")
STRIPS = {"W": "west strip", "E": "east strip", "S": "south strip", "N": "north strip"}


def fail(message):
    sys.exit(f"capacity_budget: FAIL: {message}")


def read_lef(path):
    text = open(path).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        fail(f"no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", text, re.S):
        name, body = match.group(1), match.group(2)
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        rect = re.search(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", body)
        x0, y0, x1, y1 = map(float, rect.groups())
        pins[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
    if not pins:
        fail(f"no signal pin in {path}")
    return float(size.group(1)), float(size.group(2)), pins


def orient_point(x, y, width, height, orient):
    table = {"R0": (x, y), "MX": (x, height - y), "MY": (width - x, y), "R180": (width - x, height - y)}
    if orient not in table:
        fail(f"orientation {orient}")
    return table[orient]


class Plan:
    """Macro boxes, corridors and unit regions of one floorplan."""

    def __init__(self, path, width, height):
        self.macros = {}
        self.regions = {}
        widths = {}
        for number, line in enumerate(open(path), 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            if fields[0] == "macro" and len(fields) == 5:
                self.macros[fields[1]] = (int(fields[2]), int(fields[3]), fields[4])
            elif fields[0] == "core" and len(fields) == 5:
                self.core = tuple(map(float, fields[1:]))
            elif fields[0] in ("columns", "rows", "placed_columns", "placed_rows") and len(fields) == 5:
                widths[fields[0]] = tuple(map(float, fields[1:]))
            elif fields[0] == "region" and len(fields) == 6:
                self.regions[fields[1]] = tuple(map(float, fields[2:]))
            else:
                fail(f"{path} line {number} not understood: {line}")
        if len(self.macros) != 9 or not {"columns", "rows"} <= set(widths) or not hasattr(self, "core"):
            fail(f"{path} needs the core, columns, rows and 9 macros")
        self.width, self.height = width, height
        x0, y0, x1, y1 = self.core
        west, ch12, ch23, east = widths["columns"]
        south, rh12, rh23, north = widths["rows"]
        if abs(west + ch12 + ch23 + east + 3 * width - (x1 - x0)) > 0.5:
            fail("the column widths and macros do not fill the core width")
        if abs(south + rh12 + rh23 + north + 3 * height - (y1 - y0)) > 0.5:
            fail("the row widths and macros do not fill the core height")
        self.grid_x = [x0 + west, x0 + west + width + ch12, x0 + west + 2 * width + ch12 + ch23]
        self.grid_y = [y0 + south, y0 + south + height + rh12, y0 + south + 2 * height + rh12 + rh23]
        self.boxes = {}
        for name, (row, column, _orient) in self.macros.items():
            x, y = self.grid_x[column - 1], self.grid_y[row - 1]
            self.boxes[name] = (x, y, x + width, y + height)
        # The pin ring outside the core routes too
        xs = [0.0] + [v for g in self.grid_x for v in (g, g + width)] + [x1 + x0]
        ys = [0.0] + [v for g in self.grid_y for v in (g, g + height)] + [y1 + y0]
        self.corridors = {"H": [(ys[2 * i], ys[2 * i + 1]) for i in range(4)],
                          "V": [(xs[2 * i], xs[2 * i + 1]) for i in range(4)]}
        self.xbands = list(zip(xs[:-1], xs[1:]))
        self.ybands = list(zip(ys[:-1], ys[1:]))
        self.nodes = [(i, j) for i in range(4) for j in range(4)]

        # Band edges of the floorplan that the placement was made on, where
        # its channels had other widths
        def edges(first, sizes, size):
            out = [0.0, first + sizes[0]]
            for gap in sizes[1:3]:
                out += [out[-1] + size, out[-1] + size + gap]
            return out + [out[-1] + size, out[-1] + size + sizes[3] + first]
        self.placed_x = edges(x0, widths.get("placed_columns", widths["columns"]), width)
        self.placed_y = edges(y0, widths.get("placed_rows", widths["rows"]), height)

    def stretch(self, x, y):
        """A place of the placement's floorplan, moved with its band into this one."""
        def along(value, old, new):
            for k in range(len(old) - 1):
                if old[k] <= value <= old[k + 1] or k == len(old) - 2:
                    span = max(old[k + 1] - old[k], 1e-9)
                    return new[k] + (value - old[k]) * (new[k + 1] - new[k]) / span
        return along(x, self.placed_x, [b[0] for b in self.xbands] + [self.xbands[-1][1]]), \
            along(y, self.placed_y, [b[0] for b in self.ybands] + [self.ybands[-1][1]])

    def node_box(self, node):
        i, j = node
        return (*[self.corridors["V"][i][0], self.corridors["H"][j][0]],
                self.corridors["V"][i][1], self.corridors["H"][j][1])

    def blocked(self, box):
        x0, y0, x1, y1 = box
        return any(x0 < b[2] - 0.5 and b[0] + 0.5 < x1 and y0 < b[3] - 0.5 and b[1] + 0.5 < y1
                   for b in self.boxes.values())

    def area(self, x, y):
        column = next((NAMES_X[i] for i, (a, b) in enumerate(self.xbands) if a <= x < b), "W" if x < 1 else "E")
        row = next((NAMES_Y[i] for i, (a, b) in enumerate(self.ybands) if a <= y < b), "S" if y < 1 else "N")
        column_name = STRIPS.get(column) or (f"column channel {column[2]}-{column[3]}" if column.startswith("ch")
                                             else f"column {column[3]}")
        row_name = STRIPS.get(row) or (f"row channel {row[2]}-{row[3]}" if row.startswith("ch") else f"row {row[3]}")
        if column.startswith("ch") and row.startswith("ch"):
            return f"cross of {column_name} and {row_name}"
        if row in STRIPS or row.startswith("ch"):
            return f"{row_name} along {column_name}"
        return f"{column_name} beside {row_name}"


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def spanning_tree(points):
    """Edges of a Manhattan spanning tree (Prim), or a chain for large nets."""
    if len(points) > 200:
        order = sorted(range(len(points)), key=lambda k: (round(points[k][1] / 100), points[k][0]))
        return list(zip(order, order[1:]))
    best = {k: (manhattan(points[0], points[k]), 0) for k in range(1, len(points))}
    edges = []
    while best:
        k = min(best, key=lambda key: best[key][0])
        edges.append((best[k][1], k))
        del best[k]
        for other in best:
            d = manhattan(points[k], points[other])
            if d < best[other][0]:
                best[other] = (d, k)
    return edges


def unit_of(name):
    parts = name.replace("\\", "").split(".")
    if re.match(r"_\d+_$", parts[0]):
        return None
    if parts[0] in ("u_fft_ctrl", "u_capture") and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    plan_path, dump, log_path = sys.argv[1:4]
    report_path = sys.argv[4] if len(sys.argv) == 5 else None
    width, height, lef_pins = read_lef(f"{dump}/macro.lef")
    plan = Plan(plan_path, width, height)

    # Cells, places and nets
    cells = {}
    for line in open(f"{dump}/cells.tsv"):
        f = line.rstrip("\n").split("\t")
        cells[f[0]] = (f[2], float(f[8]))
    place = {}
    for line in open(f"{dump}/placed.tsv"):
        f = line.rstrip("\n").split("\t")
        place[f[0]] = plan.stretch((float(f[4]) + float(f[6])) / 2, (float(f[5]) + float(f[7])) / 2)
    nets = []
    for line in open(f"{dump}/nets.tsv"):
        f = line.rstrip("\n").split("\t")
        terms = []
        for term in f[2:]:
            parts = term.split(":")
            if parts[0] == "PORT":
                terms.append(("PORT", parts[1], parts[2], (float(parts[3]), float(parts[4]))))
            elif len(parts) == 3:
                terms.append((parts[0], parts[1], parts[2], None))
            else:
                fail(f"terminal {term} of net {f[0]} not understood")
        nets.append((f[0], terms))
    print(f"capacity_budget: {len(cells)} cells, {len(nets)} nets, {len(place)} placed")

    # Units: named cells by name, unnamed logic by its neighbours' majority
    unit = {name: unit_of(name) for name in cells}
    neighbours = collections.defaultdict(list)
    for _name, terms in nets:
        members = [t[0] for t in terms if t[0] != "PORT"]
        if len(members) <= 16:
            for member in members:
                neighbours[member].extend(members)
    for _round in range(6):
        votes = {}
        for name in cells:
            if unit[name] is None:
                count = collections.Counter(unit[n] for n in neighbours[name] if unit.get(n))
                if count:
                    votes[name] = count.most_common(1)[0][0]
        if not votes:
            break
        unit.update(votes)
    for name in cells:
        unit[name] = unit[name] or "unnamed"

    # Macro pins, just outside the edge that each faces
    wrapper = {name: unit_of(name) for name, (kind, _a) in cells.items() if kind == "BLOCK"}
    if sorted(wrapper.values()) != sorted(plan.macros):
        fail(f"macros of the netlist {sorted(wrapper.values())} differ from the plan's")

    def macro_pin(inst, pin):
        name = wrapper[inst]
        if pin not in lef_pins:
            fail(f"pin {pin} of {inst} is not in the LEF")
        x, y = orient_point(*lef_pins[pin], width, height, plan.macros[name][2])
        box = plan.boxes[name]
        x, y = box[0] + x, box[1] + y
        gaps = {"W": x - box[0], "E": box[2] - x, "S": y - box[1], "N": box[3] - y}
        return {"W": (box[0] - 1.0, y), "E": (box[2] + 1.0, y), "S": (x, box[1] - 1.0),
                "N": (x, box[3] + 1.0)}[min(gaps, key=gaps.get)]

    # A unit with a region keeps its shape, scaled into the region
    moved = {}
    for name_of_unit, box in plan.regions.items():
        members = [n for n in cells if unit[n] == name_of_unit and n in place and cells[n][0] != "BLOCK"]
        if not members:
            fail(f"the region of {name_of_unit} holds no cell")
        xs = [place[n][0] for n in members]
        ys = [place[n][1] for n in members]
        low_x, high_x, low_y, high_y = min(xs), max(xs), min(ys), max(ys)
        for n in members:
            fx = (place[n][0] - low_x) / max(high_x - low_x, 1.0)
            fy = (place[n][1] - low_y) / max(high_y - low_y, 1.0)
            moved[n] = (box[0] + fx * (box[2] - box[0]), box[1] + fy * (box[3] - box[1]))

    def position(term):
        inst, pin, _direction, port = term
        if inst == "PORT":
            return port
        if cells.get(inst, ("",))[0] == "BLOCK":
            return macro_pin(inst, pin)
        return moved.get(inst) or place.get(inst)

    # Tracks across each corridor: the router's derated resources by
    # direction over the gcells that no macro covers
    die_x, die_y = plan.core[2] + plan.core[0], plan.core[3] + plan.core[1]
    text = open(log_path).read()
    table = re.search(r"Routing resources analysis:.*?-{20,}\n(.*?)-{20,}", text, re.S)
    if not table:
        fail(f"no routing resources table in {log_path}")
    kept = {"H": 0.0, "V": 0.0}
    for line in table.group(1).splitlines():
        f = line.split()
        if len(f) == 5 and f[0] in ("met1", "met2", "met3", "met4"):
            kept["H" if f[1] == "Horizontal" else "V"] += float(f[3])
    free = sum(1 for gy in range(int(die_y / GCELL)) for gx in range(int(die_x / GCELL))
               if not any(b[0] <= (gx + 0.5) * GCELL < b[2] and b[1] <= (gy + 0.5) * GCELL < b[3]
                          for b in plan.boxes.values()))
    per_um = {kind: kept[kind] / free / GCELL for kind in kept}
    print(f"capacity_budget: {per_um['H']:.2f} horizontal and {per_um['V']:.2f} vertical tracks a um")
    capacity = {(kind, index): (high - low) * per_um[kind]
                for kind in ("H", "V") for index, (low, high) in enumerate(plan.corridors[kind])}
    cuts = {"H": int(die_x / GCELL) + 1, "V": int(die_y / GCELL) + 1}
    demand = {key: [0.0] * cuts[key[0]] for key in capacity}

    # Cuts beside a macro column (row corridors) or row (column corridors)
    judged = {"H": [False] * cuts["H"], "V": [False] * cuts["V"]}
    for kind, starts, size in (("H", plan.grid_x, width), ("V", plan.grid_y, height)):
        for first in starts:
            for k in range(int(first / GCELL) + 1, int((first + size) / GCELL)):
                judged[kind][k] = True

    def corridor_at(kind, value):
        for index, (low, high) in enumerate(plan.corridors[kind]):
            if low - 0.5 <= value <= high + 0.5:
                return index
        return None

    def spans(a, b):
        out = []
        if a[0] != b[0]:
            index = corridor_at("H", a[1])
            index = corridor_at("H", b[1]) if index is None else index
            if index is not None:
                out.append(("H", index, min(a[0], b[0]), max(a[0], b[0])))
        if a[1] != b[1]:
            index = corridor_at("V", a[0])
            index = corridor_at("V", b[0]) if index is None else index
            if index is not None:
                out.append(("V", index, min(a[1], b[1]), max(a[1], b[1])))
        return out

    def add(span, amount=1.0):
        kind, index, low, high = span
        row = demand[(kind, index)]
        for k in range(int(low / GCELL), min(int(high / GCELL), len(row) - 1) + 1):
            row[k] += amount

    def over_at(key, k):
        return max(0.0, DEMAND * demand[key][k] - capacity[key]) if judged[key[0]][k] else 0.0

    # Connections whose box is clear of the macros run as an L
    around = []
    count = 0
    for _name, terms in nets:
        if len(terms) > 8 and any(t[1] in ("CLK", "GCLK", "clk0", "clk1") for t in terms if t[2] == "in"):
            continue
        points, labels = [], []
        for t in terms:
            p = position(t)
            if p is None:
                continue
            points.append(p)
            if t[0] == "PORT":
                labels.append("ports")
            elif cells[t[0]][0] == "BLOCK":
                labels.append(wrapper[t[0]] + " " + re.sub(r"\[\d+\]", "", t[1]))
            else:
                labels.append(unit[t[0]])
        for a, b in spanning_tree(points) if len(points) > 1 else []:
            p, q = points[a], points[b]
            count += 1
            box = (min(p[0], q[0]), min(p[1], q[1]), max(p[0], q[0]), max(p[1], q[1]))
            if plan.blocked(box):
                around.append((p, q, " - ".join(sorted({labels[a], labels[b]}))))
            else:
                for span in spans(p, (q[0], p[1])) + spans((q[0], p[1]), q):
                    add(span)

    # Connections round the macros take the shortest way, a corridor cut that
    # the direct wires already fill costing a gcell more for each track over
    penalty = {key: [0.0] for key in demand}
    for key, row in demand.items():
        for k in range(len(row)):
            penalty[key].append(penalty[key][-1] + (GCELL if over_at(key, k) > 0 else 0.0))

    def cost(span):
        kind, index, low, high = span
        total = penalty[(kind, index)]
        k0, k1 = int(low / GCELL), min(int(high / GCELL), len(total) - 2)
        return total[k1 + 1] - total[k0] if k1 >= k0 else 0.0

    def shortest(p, q):
        reach_p = [n for n in plan.nodes if not plan.blocked(
            (min(p[0], plan.node_box(n)[0]), min(p[1], plan.node_box(n)[1]),
             max(p[0], plan.node_box(n)[2]), max(p[1], plan.node_box(n)[3])))]
        reach_q = {n for n in plan.nodes if not plan.blocked(
            (min(q[0], plan.node_box(n)[0]), min(q[1], plan.node_box(n)[1]),
             max(q[0], plan.node_box(n)[2]), max(q[1], plan.node_box(n)[3])))}
        distance = {"p": 0.0}
        previous = {}
        heap = [(0.0, 0, "p")]
        serial = 0
        while heap:
            spent, _serial, node = heapq.heappop(heap)
            if node == "q":
                break
            if spent > distance.get(node, math.inf):
                continue
            here = p if node == "p" else centre(plan.node_box(node))
            if node == "p":
                steps = reach_p
            else:
                i, j = node
                steps = [(a, b) for a, b in ((i - 1, j), (i + 1, j), (i, j - 1), (i, j + 1))
                         if 0 <= a < 4 and 0 <= b < 4]
                if node in reach_q:
                    steps.append("q")
            for step in steps:
                there = q if step == "q" else centre(plan.node_box(step))
                value = spent + manhattan(here, there) + sum(cost(s) for s in spans(here, there))
                if value < distance.get(step, math.inf):
                    distance[step] = value
                    previous[step] = node
                    serial += 1
                    heapq.heappush(heap, (value, serial, step))
        if "q" not in previous:
            fail(f"no way round the macros from {p} to {q}")
        path = ["q"]
        while path[-1] != "p":
            path.append(previous[path[-1]])
        stops = [p] + [centre(plan.node_box(n)) for n in path[::-1][1:-1]] + [q]
        return [s for a, b in zip(stops, stops[1:]) for s in spans(a, b)]

    crossing = collections.defaultdict(collections.Counter)
    for p, q, bus in around:
        for span in shortest(p, q):
            add(span)
            kind, index, low, high = span
            if high - low > (width if kind == "H" else height) / 2:
                middle = sum(plan.corridors[kind][index]) / 2
                where = plan.area((low + high) / 2, middle) if kind == "H" else plan.area(middle, (low + high) / 2)
                crossing[where][bus] += 1
    print(f"capacity_budget: {count} connections, {len(around)} of them round the macros")

    # Overflow by area and direction
    estimate = collections.Counter()
    for key, row in demand.items():
        kind, index = key
        middle = sum(plan.corridors[kind][index]) / 2
        for k in range(len(row)):
            value = over_at(key, k)
            if value > 0:
                s = (k + 0.5) * GCELL
                where = plan.area(s, middle) if kind == "H" else plan.area(middle, s)
                estimate[(where, "horizontal" if kind == "H" else "vertical")] += value
    print(f"capacity_budget: estimated overflow {sum(estimate.values()):.0f}")
    print("capacity_budget: corridors, tracks across and the most wires at a judged cut")
    for (kind, index), tracks in sorted(capacity.items()):
        row = demand[(kind, index)]
        peak = max((DEMAND * row[k] for k in range(len(row)) if judged[kind][k]), default=0.0)
        low, high = plan.corridors[kind][index]
        print(f"  {'row' if kind == 'H' else 'column'} corridor {low:7.1f} to {high:7.1f} um: "
              f"{tracks:5.0f} tracks, {peak:5.0f} wires")

    measured = collections.Counter()
    if report_path:
        entry = re.compile(r"violation type: (\w+) congestion.*?congestion:(\d+)\s*bbox = \(([\d.]+), ([\d.]+)\) - "
                           r"\(([\d.]+), ([\d.]+)\)", re.S)
        text = open(report_path).read()
        found = entry.findall(text)
        if len(found) != text.count("violation type:"):
            fail(f"{report_path}: {text.count('violation type:') - len(found)} entries not read")
        for kind, value, x0, y0, x1, y1 in found:
            where = plan.area((float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2)
            measured[(where, kind.lower())] += int(value)
        print(f"capacity_budget: router's overflow {sum(measured.values())} in its report")
    print(f"  {'estimate':>8s}  {'router':>8s}  area")
    for key in sorted(set(estimate) | set(measured), key=lambda k: -max(estimate[k], measured[k]))[:12]:
        shown = f"{measured[key]:8d}" if report_path else f"{'-':>8s}"
        print(f"  {estimate[key]:8.0f}  {shown}  {key[1]:10s}  {key[0]}")
    print("capacity_budget: connections that run along a corridor beside a macro, by bus (largest five)")
    for where in sorted(crossing, key=lambda w: -sum(crossing[w].values()))[:12]:
        parts = ", ".join(f"{bus} {number}" for bus, number in crossing[where].most_common(5))
        print(f"  {sum(crossing[where].values()):5d}  {where}: {parts}")


main()
