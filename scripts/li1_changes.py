#!/usr/bin/env python3
"""li1 shapes of the signal wiring that a changed DEF adds or removes"""

import re
import sys

# A shape is a contact (an L1M1 via) at its point or a li1 wire segment. A
# shape counts as changed only where no net of the other DEF has it, so a
# contact that moves from a tie net to a logic net on the same pin is no
# li1 change. Each changed shape is named with the net that holds it.
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|([A-Za-z_]\w*)")


def shapes(path):
    found = {}
    inside = False
    net = None
    with open(path) as f:
        for line in f:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = start.group(1)
                continue
            wire = re.match(r"\s*(?:\+ ROUTED|\+ FIXED|NEW)\s+(\S+)\s+(.*)", line)
            if not wire or net is None:
                continue
            layer, rest = wire.groups()
            points = []
            last = None
            for token in POINT.finditer(rest):
                if token.group(3):
                    if token.group(3).startswith("L1M1") and last:
                        found.setdefault(("contact", token.group(3), last), set()).add(net)
                    continue
                x, y = token.group(1), token.group(2)
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                points.append(last)
            if layer == "li1":
                for first, second in zip(points, points[1:]):
                    found.setdefault(("segment", first, second), set()).add(net)
    if not inside:
        sys.exit(f"li1_changes: no NETS section in {path}")
    return found


base_path, changed_path = sys.argv[1:3]
base = shapes(base_path)
changed = shapes(changed_path)
nets = {}
for shape, holders in changed.items():
    if shape not in base:
        for net in holders:
            nets.setdefault(net, [0, 0])[0] += 1
for shape, holders in base.items():
    if shape not in changed:
        for net in holders:
            nets.setdefault(net, [0, 0])[1] += 1

print(f"li1_changes: {base_path} against {changed_path}")
for net in sorted(nets):
    added, removed = nets[net]
    print(f"li1_changes: {net}\t{added} added\t{removed} removed")
print(f"li1_changes: {len(nets)} nets with li1 shapes added or removed")
