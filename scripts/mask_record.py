#!/usr/bin/env python3
# Mask record of the base layers below mcon, and its comparison
#
#   mask_record.py write GDS RECORD [--kit DIR] [--threads N]
#   mask_record.py compare RECORD GDS [--kit DIR] [--threads N]
#
# Each layer below mcon is flattened through the hierarchy, merged and clipped
# to tiles of 200 um, counted from the lower-left corner of the die, in the
# layout viewer's tiling processor. A tile's canonical lines are its merged
# polygons and its texts, sorted, and the record holds their count and
# SHA-256. Write mode writes the record; compare mode recomputes it from a
# GDS and compares, and its last line is MASKS PASS or MASKS FAIL.

import argparse
import hashlib
import json
import multiprocessing
import os
import re
import sys
import time

import klayout
import klayout.db as db

TILE_UM = 200
KIT_FILE = ".config/nodeinfo.json"
KIT_KEYS = ["build.open_pdks", "commit.open_pdks", "stdcells.sky130_fd_sc_hd", "memory.sky130_sram_macros"]
CANONICAL = "merged-v1"
HEADER_KEYS = ["block", "dbu", "die", "tile_size", "tile_origin", "canonical", "kit_file"]

# Layers below mcon, taken: the kit's front-end layers with their pin, label
# and other datatypes, and its marker, boundary and OPC layers. Names are
# those of the kit's layer properties.
TAKEN = {
    (64, 20): "nwell.drawing", (64, 16): "nwell.pin", (64, 5): "nwell.label", (84, 23): "nwell.net",
    (64, 44): "pwell.drawing", (122, 16): "pwell.pin", (122, 5): "pwell.label", (64, 59): "pwell.label",
    (64, 13): "pwell.res", (64, 14): "pwell.cut", (44, 16): "pwelliso.pin", (44, 5): "pwelliso.label",
    (64, 18): "dnwell.drawing", (74, 21): "vhvi.drawing",
    (65, 20): "diff.drawing", (65, 13): "diff.res", (65, 14): "diff.cut", (65, 16): "diff.pin",
    (65, 6): "diff.label", (65, 23): "diff.net", (65, 4): "diff.boundary", (65, 8): "diff.hv",
    (65, 44): "tap.drawing", (65, 48): "tap.pin", (65, 41): "tap.net", (65, 60): "tap.boundary",
    (65, 5): "tap.label",
    (94, 20): "psdm.drawing", (93, 44): "nsdm.drawing", (125, 44): "lvtn.drawing", (78, 44): "hvtp.drawing",
    (18, 20): "hvtr.drawing", (11, 44): "ldntm.drawing", (80, 20): "tunm.drawing", (75, 20): "hvi.drawing",
    (125, 20): "hvntm.drawing",
    (66, 20): "poly.drawing", (66, 16): "poly.pin", (66, 13): "poly.res", (66, 14): "poly.cut",
    (66, 9): "poly.gate", (66, 5): "poly.label", (66, 4): "poly.boundary", (66, 25): "poly.probe",
    (66, 15): "poly.short", (66, 23): "poly.net", (66, 83): "poly.model",
    (95, 20): "npc.drawing", (86, 20): "rpm.drawing", (79, 20): "urpm.drawing",
    (66, 44): "licon1.drawing", (66, 60): "licon1.boundary", (66, 58): "licon1.pin", (66, 41): "licon1.net",
    (67, 20): "li1.drawing", (67, 16): "li1.pin", (67, 13): "li1.res", (67, 14): "li1.cut", (67, 5): "li1.label",
    (67, 23): "li1.net", (67, 4): "li1.boundary", (67, 10): "li1.blockage", (67, 15): "li1.short",
    (67, 25): "li1.probe",
    (82, 44): "pnp.drawing", (82, 59): "pnp.label", (82, 20): "npn.drawing", (82, 5): "npn.label",
    (82, 64): "capacitor.drawing",
    (81, 1): "areaid.seal", (81, 2): "areaid.core", (81, 3): "areaid.frame", (81, 4): "areaid.standardc",
    (81, 6): "areaid.sigPadDiff", (81, 7): "areaid.sigPadWell", (81, 8): "areaid.sigPadMetNtr",
    (81, 10): "areaid.moduleCut", (81, 11): "areaid.dieCut", (81, 12): "areaid.frameRect",
    (81, 13): "areaid.waffleWindow", (81, 14): "areaid.lowTapDensity", (81, 15): "areaid.notCritSide",
    (81, 17): "areaid.injection", (81, 19): "areaid.esd", (81, 23): "areaid.diode", (81, 27): "areaid.rdlprobepad",
    (81, 50): "areaid.deadZon", (81, 51): "areaid.critCorner", (81, 52): "areaid.critSid",
    (81, 53): "areaid.substrateCut", (81, 54): "areaid.opcDrop", (81, 57): "areaid.extendedDrain",
    (81, 60): "areaid.lvNative", (81, 63): "areaid.hvnwell", (81, 79): "areaid.analog", (81, 81): "areaid.photo",
    (81, 101): "areaid.etest", (81, 125): "areaid.rfdiode",
    (90, 20): "overlap.drawing", (90, 4): "overlap.boundary", (84, 44): "prune.drawing", (83, 44): "text.drawing",
    (235, 4): "prBoundary.boundary", (235, 0): "boundary", (236, 0): "boundary", (235, 250): "boundary",
    (235, 252): "boundary",
    (22, 20): "cfom.drawing", (22, 21): "cfom.maskAdd", (22, 22): "cfom.maskDrop", (22, 23): "fom.dummy",
    (22, 24): "cfom.waffleDrop", (33, 44): "cp1m.drawing", (33, 43): "cp1m.maskAdd", (33, 42): "cp1m.maskDrop",
    (33, 24): "cp1m.waffleDrop", (115, 44): "cli1m.drawing", (115, 43): "cli1m.maskAdd",
    (115, 42): "cli1m.maskDrop", (106, 44): "clicm1.drawing", (106, 43): "clicm1.maskAdd",
    (106, 42): "clicm1.maskDrop",
}

# Layers from mcon up, left out: mcon, met1 to met5 and via to via4, each
# with the datatypes of the kit's layer properties and LEF map
CHANGED = "a metal-only change may redraw it"
DIGESTED = "kept by a metal-only change, held by the base layer digest"
LEFT_OUT = {}
for _number, _name, _reason in ((68, "met1", CHANGED), (69, "met2", CHANGED), (70, "met3", CHANGED),
                                (71, "met4", CHANGED), (72, "met5", DIGESTED)):
    for _datatype, _kind in ((20, "drawing"), (16, "pin"), (5, "label"), (4, "boundary"), (13, "res"),
                             (14, "cut"), (10, "blockage"), (15, "short"), (17, "fuse"), (23, "net"),
                             (25, "probe"), (32, "option1"), (33, "option2"), (34, "option3"), (35, "option4"),
                             (36, "option5"), (37, "option6"), (38, "option7"), (39, "option8"), (88, "psa1"),
                             (89, "psa2"), (90, "psa3"), (91, "psa4"), (92, "psa5"), (93, "psa6")):
        LEFT_OUT[(_number, _datatype)] = (_name + "." + _kind, _reason)
for _number, _name, _reason in ((67, "mcon", CHANGED), (68, "via", CHANGED), (69, "via2", CHANGED),
                                (70, "via3", CHANGED), (71, "via4", DIGESTED)):
    for _datatype, _kind in ((44, "drawing"), (48, "pin"), (58, "pin"), (60, "boundary"), (41, "net")):
        LEFT_OUT[(_number, _datatype)] = (_name + "." + _kind, _reason)
assert not set(TAKEN) & set(LEFT_OUT)

failures = []


def say(message):
    print("mask_record: " + message, flush=True)


def fail(message):
    say("FAIL: " + message)
    failures.append(message)


def pair_text(pair):
    return "%d/%d" % pair


def parse_pair(text):
    layer, datatype = text.split("/")
    return int(layer), int(datatype)


# Kit version, from the kit's own record of its build
def kit_version(kit):
    path = os.path.join(kit, KIT_FILE)
    try:
        with open(path) as channel:
            info = json.load(channel)
    except OSError as error:
        fail("cannot read the kit's version from %s: %s" % (path, error.strerror))
        return None
    except ValueError as error:
        fail("cannot read the kit's version from %s: %s" % (path, error))
        return None
    version = {}
    for key in KIT_KEYS:
        group, name = key.split(".")
        value = info.get(group, {}).get(name) if isinstance(info.get(group), dict) else None
        if not isinstance(value, str) or not re.fullmatch(r"[0-9A-Za-z._-]+", value) or value == "unknown":
            fail("%s holds no version %s" % (path, key))
            return None
        version[key] = value
    return version


# The GDS, its top cell, die and layer classes
def read_gds(path):
    if not os.path.isfile(path):
        fail("cannot read %s: no such file" % path)
        return None
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (path, str(error).splitlines()[0]))
        return None
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("%s has %d top cells, not one" % (path, len(tops)))
        return None
    top = tops[0]
    boundary = layout.find_layer(235, 4)
    boxes = [] if boundary is None else [shape for shape in top.shapes(boundary).each()]
    if len(boxes) != 1 or not boxes[0].is_box():
        fail("%s: the top cell holds %d shapes on 235/4, not the one die box" % (path, len(boxes)))
        return None
    die = boxes[0].box
    taken = []
    left_out = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        pair = (info.layer, info.datatype)
        if top.bbox_per_layer(index).empty():
            continue
        if pair in TAKEN:
            taken.append(pair)
        elif pair in LEFT_OUT:
            left_out.append(pair)
        else:
            fail("%s: layer %s is not classified in scripts/mask_record.py" % (path, pair_text(pair)))
    say("read %s: top %s, %d cells, %d instances at the top, %d layers taken, %d left out" % (
        path, top.name, layout.cells(), top.child_instances(), len(taken), len(left_out)))
    return {"layout": layout, "top": top, "die": die, "taken": sorted(taken), "left_out": sorted(left_out)}


# Work of one process: one layer in one column of tiles
LAYOUT = None
TOP = None


class TileLines(db.TileOutputReceiver):
    """Canonical polygon lines of each tile that the tiling processor hands over."""

    def __init__(self):
        self.tiles = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        count = obj.count()
        if not count:
            return
        text = obj.to_s(count + 1)
        parts = text[1:-1].split(");(")
        if len(parts) != count:
            raise RuntimeError("tile %s: %d polygons, %d parts of its text" % (tile, count, len(parts)))
        self.tiles[(tile.left, tile.bottom)] = ["P (" + part + ")" for part in parts]


def tile_work(task):
    pair, x0, y0, rows, size, with_texts = task
    index = LAYOUT.find_layer(*pair)
    dbu = LAYOUT.dbu
    # Polygons: flattened, merged and clipped to the tile
    receiver = TileLines()
    processor = db.TilingProcessor()
    processor.input("shapes", LAYOUT, TOP.cell_index(), index)
    processor.dbu = dbu
    processor.tile_size(size * dbu, size * dbu)
    processor.tile_origin(x0 * dbu, y0 * dbu)
    processor.tiles(1, rows)
    processor.threads = 0
    processor.output("lines", receiver)
    processor.queue("_output(lines, (shapes & _tile).merged, false)")
    processor.execute("mask record %s" % pair_text(pair))
    tiles = {}
    for (left, bottom), lines in receiver.tiles.items():
        tiles[(left, bottom)] = [lines, []]
    # Texts: flattened, each in the tile that holds its point, the tile's
    # upper and right edges excluded
    if with_texts:
        for row in range(rows):
            bottom = y0 + row * size
            box = db.Box(x0, bottom, x0 + size - 1, bottom + size - 1)
            shapes = db.RecursiveShapeIterator(LAYOUT, TOP, index, box, False)
            shapes.shape_flags = db.Shapes.STexts
            lines = ["T %s %s" % (text.trans, json.dumps(text.string)) for text in db.Texts(shapes).each()]
            if lines:
                tiles.setdefault((x0, bottom), [[], []])[1] = lines
    result = {}
    for (left, bottom), (polygons, texts) in tiles.items():
        lines = sorted(polygons + texts)
        digest = hashlib.sha256(("\n".join(lines) + "\n").encode()).hexdigest()
        result[(left, bottom)] = (len(polygons), len(texts), digest)
    return pair, result


def has_texts(layout, top, index):
    for cell_index in list(top.called_cells()) + [top.cell_index()]:
        for _ in layout.cell(cell_index).shapes(index).each(db.Shapes.STexts):
            return True
    return False


def compute(gds, threads):
    """Counts and hashes of every taken layer, by tile column and row from the die's lower-left corner."""
    global LAYOUT, TOP
    LAYOUT = gds["layout"]
    TOP = gds["top"]
    die = gds["die"]
    size = int(round(TILE_UM / LAYOUT.dbu))
    area = TOP.bbox() + die
    # The last column and row hold the right and upper edges, where a text may stand
    first_column = (area.left - die.left) // size
    last_column = (area.right - die.left) // size
    first_row = (area.bottom - die.bottom) // size
    last_row = (area.top - die.bottom) // size
    # The tiling processor gives no tile box to a single tile, so a column
    # holds two tiles at least
    rows = max(last_row - first_row + 1, 2)
    y0 = die.bottom + first_row * size
    tasks = []
    for pair in gds["taken"]:
        index = LAYOUT.find_layer(*pair)
        with_texts = has_texts(LAYOUT, TOP, index)
        for column in range(first_column, last_column + 1):
            tasks.append((pair, die.left + column * size, y0, rows, size, with_texts))
    layers = {pair: {} for pair in gds["taken"]}
    started = time.time()
    with multiprocessing.get_context("fork").Pool(threads) as pool:
        for pair, result in pool.imap_unordered(tile_work, tasks):
            for (left, bottom), value in result.items():
                column, rest_x = divmod(left - die.left, size)
                row, rest_y = divmod(bottom - die.bottom, size)
                if rest_x or rest_y:
                    raise RuntimeError("tile at %d %d is off the grid" % (left, bottom))
                layers[pair][(column, row)] = value
    say("%d layers in %d tasks on %d processes, %.1f s" % (len(layers), len(tasks), threads, time.time() - started))
    return size, layers


def tile_key(tile):
    return tile[0], tile[1]


# Record text
def record_lines(gds, source, size, layers, version):
    die = gds["die"]
    lines = [
        "# Mask record of the base layers below mcon, generated by scripts/mask_record.py (make mask_record)",
        "# from %s. Do not edit: write it again with make mask_record." % source,
        "# Each taken layer is flattened through the hierarchy, merged, and clipped to tiles of tile_size",
        "# dbu, counted from the lower-left corner of the die; a tile is column,row. A tile line gives its",
        "# polygons, its texts and the SHA-256 of its canonical lines, sorted bytewise, each ending in a",
        "# newline: 'P (x,y;...)' for a merged polygon in dbu, its hull clockwise from its lowest point",
        "# (the leftmost of equals), each hole after '/', and 'T <orientation> x,y \"string\"' for a text,",
        "# in the tile that holds its point. Tiles without shapes are left out. Layers from mcon up are",
        "# left out, each with its reason. The end line holds the SHA-256 of the lines before it.",
        "# Taken are the GDS's layers below mcon, those of the cells and SRAMs included: taken gives",
        "# layer/datatype, name, polygons, texts and tiles; left_out gives layer/datatype, name and reason.",
        "block %s" % gds["top"].name,
        "dbu %s" % repr(gds["layout"].dbu),
        "die %d %d %d %d" % (die.left, die.bottom, die.right, die.top),
        "tile_size %d" % size,
        "tile_origin die",
        "canonical %s" % CANONICAL,
        "kit_file %s" % KIT_FILE,
    ]
    for key in KIT_KEYS:
        lines.append("kit %s %s" % (key, version[key]))
    for pair in gds["taken"]:
        tiles = layers[pair]
        polygons = sum(value[0] for value in tiles.values())
        texts = sum(value[1] for value in tiles.values())
        lines.append("taken %s %s %d %d %d" % (pair_text(pair), TAKEN[pair], polygons, texts, len(tiles)))
    for pair in gds["left_out"]:
        name, reason = LEFT_OUT[pair]
        lines.append("left_out %s %s %s" % (pair_text(pair), name, reason))
    for pair in gds["taken"]:
        for tile in sorted(layers[pair], key=tile_key):
            polygons, texts, digest = layers[pair][tile]
            lines.append("tile %s %d,%d %d %d %s" % (pair_text(pair), tile[0], tile[1], polygons, texts, digest))
    checksum = hashlib.sha256("".join(line + "\n" for line in lines).encode()).hexdigest()
    lines.append("end %s" % checksum)
    return lines


def read_record(path):
    """Header, kit, taken, left-out and tile lines of a record; a line not parsed fails."""
    record = {"header": {}, "kit": {}, "taken": {}, "left_out": {}, "tiles": {}, "edited": 0}
    try:
        with open(path) as channel:
            text = channel.read()
    except (OSError, UnicodeDecodeError) as error:
        fail("cannot read %s: %s" % (path, error))
        return None
    lines = text.split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    ended = False
    for number, line in enumerate(lines, 1):
        words = line.split(" ")
        if ended:
            fail("%s line %d follows the end line" % (path, number))
        elif line.startswith("#"):
            continue
        elif re.fullmatch(r"(block|dbu|tile_origin|canonical|kit_file) \S+", line) \
                or re.fullmatch(r"tile_size [0-9]+", line) or re.fullmatch(r"die( -?[0-9]+){4}", line):
            key, value = line.split(" ", 1)
            if key in record["header"]:
                fail("%s line %d: %s given twice" % (path, number, key))
            record["header"][key] = value
        elif re.fullmatch(r"kit \S+ \S+", line):
            if words[1] in record["kit"]:
                fail("%s line %d: kit %s given twice" % (path, number, words[1]))
            record["kit"][words[1]] = words[2]
        elif re.fullmatch(r"taken [0-9]+/[0-9]+ \S+ [0-9]+ [0-9]+ [0-9]+", line):
            pair = parse_pair(words[1])
            if pair in record["taken"]:
                fail("%s line %d: layer %s given twice" % (path, number, words[1]))
            record["taken"][pair] = (words[2], int(words[3]), int(words[4]), int(words[5]))
            record["tiles"][pair] = {}
        elif re.fullmatch(r"left_out [0-9]+/[0-9]+ \S+ .+", line):
            record["left_out"][parse_pair(words[1])] = words[2]
        elif re.fullmatch(r"tile [0-9]+/[0-9]+ -?[0-9]+,-?[0-9]+ [0-9]+ [0-9]+ [0-9a-f]{64}", line):
            pair = parse_pair(words[1])
            tile = tuple(int(value) for value in words[2].split(","))
            if pair not in record["taken"]:
                fail("%s line %d: tile of layer %s before its taken line" % (path, number, words[1]))
            elif tile in record["tiles"][pair]:
                fail("%s line %d: tile %s of layer %s given twice" % (path, number, words[2], words[1]))
            else:
                record["tiles"][pair][tile] = (int(words[3]), int(words[4]), words[5])
        elif re.fullmatch(r"end [0-9a-f]{64}", line):
            ended = True
            checksum = hashlib.sha256("".join(line + "\n" for line in lines[:number - 1]).encode()).hexdigest()
            if checksum != words[1]:
                fail("%s: its lines do not give the checksum of its end line; the record was edited" % path)
                record["edited"] = 1
        else:
            fail("%s line %d not parsed: %s" % (path, number, line[:100]))
    if not ended:
        fail("%s has no end line" % path)
    for key in HEADER_KEYS:
        if key not in record["header"]:
            fail("%s has no %s line" % (path, key))
    for key in KIT_KEYS:
        if key not in record["kit"]:
            fail("%s has no kit %s line" % (path, key))
    if not record["taken"]:
        fail("%s has no taken layer" % path)
    for pair, (name, polygons, texts, count) in record["taken"].items():
        tiles = record["tiles"][pair].values()
        totals = (sum(value[0] for value in tiles), sum(value[1] for value in tiles), len(tiles))
        if totals != (polygons, texts, count):
            fail("%s: the tiles of layer %s hold %d polygons, %d texts in %d tiles, its taken line %d, %d, %d"
                 % ((path, pair_text(pair)) + totals + (polygons, texts, count)))
    return record


def write_mode(arguments):
    version = kit_version(arguments.kit)
    gds = read_gds(arguments.gds)
    if failures:
        say("no record written")
        return 1
    size, layers = compute(gds, arguments.threads)
    lines = record_lines(gds, arguments.gds, size, layers, version)
    temporary = arguments.record + ".new"
    with open(temporary, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    os.replace(temporary, arguments.record)
    for pair in gds["taken"]:
        tiles = layers[pair]
        say("%-7s %-22s %9d polygons %8d texts %4d tiles" % (
            pair_text(pair), TAKEN[pair], sum(v[0] for v in tiles.values()), sum(v[1] for v in tiles.values()),
            len(tiles)))
    say("kit %s" % ", ".join("%s %s" % (key, version[key]) for key in KIT_KEYS))
    say("wrote %s, %d lines" % (arguments.record, len(lines)))
    return 0


def compare_mode(arguments):
    # A record that cannot be read, or has a line that is not parsed or a line
    # missing, is not used; the GDS is then read but not recomputed. An edited
    # record fails on its checksum and is compared all the same.
    recorded_kit = {}
    if os.path.isfile(arguments.record):
        before = len(failures)
        record = read_record(arguments.record)
        if record is not None:
            recorded_kit = record["kit"]
        if record is not None and len(failures) > before + record["edited"]:
            say("the record is not usable, so the GDS is not compared with it")
            record = None
    else:
        fail("cannot read %s: no such file" % arguments.record)
        record = None
    gds = read_gds(arguments.gds)
    size = layers = None
    if gds is not None and record is not None:
        size, layers = compute(gds, arguments.threads)

    # Header values
    if record is not None and gds is not None:
        die = gds["die"]
        rebuilt = {"block": gds["top"].name, "dbu": repr(gds["layout"].dbu),
                   "die": "%d %d %d %d" % (die.left, die.bottom, die.right, die.top), "tile_size": str(size),
                   "tile_origin": "die", "canonical": CANONICAL, "kit_file": KIT_FILE}
        print("%-12s %-28s %-28s %s" % ("header", "recorded", "rebuilt", "verdict"))
        for key in HEADER_KEYS:
            if key in record["header"]:
                verdict = "same" if record["header"][key] == rebuilt[key] else "differs"
                print("%-12s %-28s %-28s %s" % (key, record["header"][key], rebuilt[key], verdict))
                if verdict != "same":
                    fail("%s is %s, recorded as %s" % (key, rebuilt[key], record["header"][key]))

    # Layers and the tiles that differ
    if record is not None and gds is not None:
        die = gds["die"]
        step = size * gds["layout"].dbu
        print("%-7s %-22s %10s %10s %9s %9s  %s" % ("layer", "name", "polygons", "rebuilt", "texts", "rebuilt",
                                                   "verdict"))
        for pair in sorted(set(record["taken"]) | set(gds["taken"])):
            name = TAKEN.get(pair, record["taken"].get(pair, ("--",))[0])
            if pair not in record["taken"]:
                print("%-7s %-22s %10s %10s %9s %9s  %s" % (pair_text(pair), name, "--", "", "--", "", "missing"))
                fail("layer %s %s is in %s and not in the record" % (pair_text(pair), name, arguments.gds))
                continue
            if pair not in gds["taken"]:
                print("%-7s %-22s %10s %10s %9s %9s  %s" % (pair_text(pair), name, "", "--", "", "--", "missing"))
                fail("layer %s %s is in the record and not in %s" % (pair_text(pair), name, arguments.gds))
                continue
            old_tiles = record["tiles"][pair]
            new_tiles = layers[pair]
            old_polygons = sum(value[0] for value in old_tiles.values())
            old_texts = sum(value[1] for value in old_tiles.values())
            new_polygons = sum(value[0] for value in new_tiles.values())
            new_texts = sum(value[1] for value in new_tiles.values())
            differing = [tile for tile in sorted(set(old_tiles) | set(new_tiles), key=tile_key)
                         if old_tiles.get(tile) != new_tiles.get(tile)]
            verdict = "differs" if differing else "same"
            print("%-7s %-22s %10d %10d %9d %9d  %s" % (pair_text(pair), name, old_polygons, new_polygons, old_texts,
                                                       new_texts, verdict))
            for tile in differing:
                x = (die.left + tile[0] * size) * gds["layout"].dbu
                y = (die.bottom + tile[1] * size) * gds["layout"].dbu
                old = old_tiles.get(tile, (0, 0, "-"))
                new = new_tiles.get(tile, (0, 0, "-"))
                print("  %s tile %d,%d (x %.2f to %.2f um, y %.2f to %.2f um): %d polygons %d texts recorded,"
                      " %d polygons %d texts rebuilt" % (pair_text(pair), tile[0], tile[1], x, x + step, y, y + step,
                                                         old[0], old[1], new[0], new[1]))
            if differing:
                tiles = len(set(old_tiles) | set(new_tiles))
                fail("layer %s %s differs in %d of %d tiles" % (pair_text(pair), name, len(differing), tiles))
        # Layers left out are named, not compared
        recorded = set(record["left_out"])
        present = set(gds["left_out"])
        for pair in sorted(present - recorded):
            say("note: %s %s is in %s and not among the recorded layers left out; left out, not compared"
                % (pair_text(pair), LEFT_OUT[pair][0], arguments.gds))
        for pair in sorted(recorded - present):
            say("note: %s %s is recorded as left out and not in %s; not compared"
                % (pair_text(pair), record["left_out"][pair], arguments.gds))

    # Kit version, recorded against installed
    installed = kit_version(arguments.kit)
    say("kit version installed in %s" % os.path.join(arguments.kit, KIT_FILE))
    for key in KIT_KEYS:
        old = recorded_kit.get(key, "--")
        new = installed.get(key, "--") if installed else "--"
        verdict = "same" if old == new and old != "--" else "differs"
        say("kit %s: recorded '%s', installed '%s', %s" % (key, old, new, verdict))
        if verdict != "same" and record is not None and installed:
            # A record not used, or a kit not read, has failed already
            fail("kit %s is '%s', recorded as '%s'" % (key, new, old))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Mask record of the base layers below mcon")
    parser.add_argument("mode", choices=["write", "compare"])
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A"))
    parser.add_argument("--threads", type=int, default=8)
    arguments = parser.parse_args()
    if arguments.mode == "write":
        arguments.gds, arguments.record = arguments.first, arguments.second
    else:
        arguments.record, arguments.gds = arguments.first, arguments.second
    started = time.time()
    say("%s mode, klayout %s, %d processes" % (arguments.mode, klayout.__version__, arguments.threads))
    try:
        status = write_mode(arguments) if arguments.mode == "write" else compare_mode(arguments)
    except Exception as error:
        fail("stopped: %s: %s" % (type(error).__name__, error))
        status = 1
    say("%.1f s in all" % (time.time() - started))
    if arguments.mode == "compare":
        if status or failures:
            say("%d failure%s" % (len(failures), "" if len(failures) == 1 else "s"))
            print("MASKS FAIL")
            return 1
        print("MASKS PASS")
    return 1 if failures else status


if __name__ == "__main__":
    sys.exit(main())
