#!/usr/bin/env python3
"""Clock distribution map: the core clock's H-tree over the macro outlines."""

import re
import sys

import numpy as np

from congestion_map import SCALE, read_def, write_png

# Colour of each kind of driver and of the lines it draws to its loads
COLOURS = {
    "trunk": (0, 0, 0),
    "node": (200, 0, 0),
    "tile": (0, 90, 220),
    "pad": (0, 150, 0),
}


def kind_of(name):
    for kind in ("trunk", "node", "tile", "pad"):
        if name.startswith(f"core_clk_{kind}_"):
            return kind
    return None


def read_clock(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components):
        places[match.group(1)] = (float(match.group(3)) / units, float(match.group(4)) / units)
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    edges = []
    for match in re.finditer(r"\n\s*- (\S+)((?: \( \S+ \S+ \))+)", nets):
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        drivers = [inst for inst, pin in pins if kind_of(inst) and pin in ("X", "Y")]
        if len(drivers) != 1:
            continue
        driver = drivers[0]
        for inst, pin in pins:
            if inst == driver or inst == "PIN":
                continue
            if inst not in places or driver not in places:
                sys.exit(f"clock_tree_map: {inst} or {driver} has no place in {path}")
            edges.append((kind_of(driver), places[driver], places[inst]))
    if not edges:
        sys.exit(f"clock_tree_map: no core clock distribution in {path}")
    return edges


def draw_line(image, start, end, colour):
    (x0, y0), (x1, y1) = start, end
    steps = int(max(abs(x1 - x0), abs(y1 - y0)) * SCALE) + 1
    for t in np.linspace(0.0, 1.0, steps + 1):
        x, y = x0 + (x1 - x0) * t, y0 + (y1 - y0) * t
        row, column = int(y * SCALE), int(x * SCALE)
        if 0 <= row < image.shape[0] and 0 <= column < image.shape[1]:
            image[row, column] = colour


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_tree_map.py DEF PNG")
    die, macros = read_def(sys.argv[1])
    edges = read_clock(sys.argv[1])
    width, height = int(die[2] * SCALE) + 1, int(die[3] * SCALE) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    # Draw the macros grey, then each driver's ways to its loads
    for x0, y0, x1, y1 in macros:
        image[int(y0 * SCALE):int(y1 * SCALE), int(x0 * SCALE):int(x1 * SCALE)] = (210, 210, 210)
    for kind in ("pad", "tile", "node", "trunk"):
        for edge_kind, start, end in edges:
            if edge_kind == kind:
                draw_line(image, start, end, COLOURS[kind])

    write_png(sys.argv[2], image)
    counts = {kind: sum(1 for edge in edges if edge[0] == kind) for kind in COLOURS}
    print("clock_tree_map: " + ", ".join(f"{count} {kind} ways" for kind, count in counts.items())
          + f"; wrote {sys.argv[2]}")


if __name__ == "__main__":
    main()
