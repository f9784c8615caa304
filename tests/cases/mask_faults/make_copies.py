#!/usr/bin/env python3
# Copies of a routed block's GDS for the mask record check, one for each case
#
#   make_copies.py GDS DIR
#
# The cases take the placed sky130_fd_sc_hd__inv_2 instances in the order of
# their placement point (y, then x), those whose outline (areaid.standardc,
# 81/4) lies 10 um or more inside its 200 um tile, so that the copies repeat.

import os
import sys

import klayout.db as db

TILE = 200000
MARGIN = 10000
MASTER = "sky130_fd_sc_hd__inv_2"
SITE = 460
SQUARE = 170


def fail(message):
    print("make_copies: error: " + message)
    sys.exit(1)


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cell()


def candidates(layout, top):
    """Instances of MASTER with their outline, in a repeatable order."""
    outline_layer = layout.find_layer(81, 4)
    found = []
    for inst in top.each_inst():
        if inst.cell.name != MASTER:
            continue
        outline = inst.cell.bbox_per_layer(outline_layer).transformed(inst.trans)
        x = outline.left % TILE
        y = outline.bottom % TILE
        if x >= MARGIN and y >= MARGIN and x + outline.width() <= TILE - MARGIN \
                and y + outline.height() <= TILE - MARGIN:
            found.append((inst.trans.disp.y, inst.trans.disp.x, inst, outline))
    found.sort(key=lambda item: (item[0], item[1]))
    if len(found) < 3:
        fail("fewer than 3 instances of %s inside their tiles" % MASTER)
    return found


def flat_area(layout, top, pair, box):
    index = layout.find_layer(*pair)
    region = db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)
    return region.merged().area()


def write(layout, path, note):
    layout.write(path)
    print("make_copies: %s; wrote %s" % (note, path))


source, folder = sys.argv[1], sys.argv[2]
if not os.path.isfile(source):
    fail("cannot read " + source)
os.makedirs(folder, exist_ok=True)

# (a) one li1 square added at the top level inside the outline of the first
# instance, where the cell and its wiring hold no li1
layout, top = read(source)
_, _, inst, outline = candidates(layout, top)[0]
li1 = layout.find_layer(67, 20)
existing = db.Region(top.begin_shapes_rec_touching(li1, outline))
square = None
for y in range(outline.bottom + 100, outline.top - 100 - SQUARE, 10):
    for x in range(outline.left + 100, outline.right - 100 - SQUARE, 10):
        box = db.Box(x, y, x + SQUARE, y + SQUARE)
        if existing.interacting(db.Region(box.enlarged(10, 10))).is_empty():
            square = box
            break
    if square:
        break
if square is None:
    fail("no free place for an li1 square in %s at %s" % (MASTER, outline))
before = flat_area(layout, top, (67, 20), outline)
top.shapes(li1).insert(square)
after = flat_area(layout, top, (67, 20), outline)
if after - before != SQUARE * SQUARE:
    fail("the li1 square did not add its area (%d to %d)" % (before, after))
write(layout, os.path.join(folder, "li1_added.gds"),
      "li1_added: li1 box %s drawn in the top cell inside %s at %s" % (square, MASTER, outline))

# (b) the second instance moved right by one site
layout, top = read(source)
_, _, inst, outline = candidates(layout, top)[1]
old = inst.trans
inst.trans = db.Trans(db.Vector(SITE, 0)) * old
write(layout, os.path.join(folder, "cell_moved.gds"),
      "cell_moved: %s at %s moved to %s" % (MASTER, old, inst.trans))

# The third instance flattened into the top cell, the same masks in another
# hierarchy
layout, top = read(source)
_, _, inst, outline = candidates(layout, top)[2]
place = inst.trans
inst.flatten()
write(layout, os.path.join(folder, "cell_flattened.gds"),
      "cell_flattened: %s at %s flattened into %s" % (MASTER, place, top.name))

# A met1 box over the first instance, a layer that a metal-only change may
# redraw
layout, top = read(source)
_, _, inst, outline = candidates(layout, top)[0]
box = db.Box(outline.center().x - 200, outline.center().y - 200, outline.center().x + 200,
             outline.center().y + 200)
top.shapes(layout.layer(68, 20)).insert(box)
write(layout, os.path.join(folder, "met1_added.gds"), "met1_added: met1 box %s drawn in the top cell" % box)

# A box on a layer that the record's classes do not name
layout, top = read(source)
_, _, inst, outline = candidates(layout, top)[0]
box = db.Box(outline.center().x - 200, outline.center().y - 200, outline.center().x + 200,
             outline.center().y + 200)
top.shapes(layout.layer(200, 0)).insert(box)
write(layout, os.path.join(folder, "unlisted_layer.gds"),
      "unlisted_layer: box %s drawn on 200/0 in the top cell" % box)
