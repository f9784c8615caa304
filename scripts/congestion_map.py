#!/usr/bin/env python3
"""Congestion map: the global router's crowded gcells over the macro outlines."""

import re
import struct
import sys
import zlib

import numpy as np

SRAM_SIZE = (683.1, 416.54)
SCALE = 0.5  # pixels per micron


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    macros = []
    for match in re.finditer(r"- (\S+) sky130_sram_\S+ .*?\+ (?:FIXED|PLACED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", text):
        x, y = float(match.group(2)) / units, float(match.group(3)) / units
        width, height = SRAM_SIZE if match.group(4) in ("N", "S", "FN", "FS") else SRAM_SIZE[::-1]
        macros.append((x, y, x + width, y + height))
    if len(macros) != 9:
        sys.exit(f"congestion_map: {len(macros)} macros in {path}, 9 expected")
    return die, macros


def read_report(path):
    text = open(path).read()
    entries = re.findall(r"violation type: (\w+) congestion.*?congestion:(\d+)\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                         text, re.S)
    if text.count("violation type:") != len(entries):
        sys.exit(f"congestion_map: {text.count('violation type:') - len(entries)} entries of {path} not parsed")
    return [(kind, int(over), *map(float, box)) for kind, over, *box in entries]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height - 1, -1, -1))
    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: congestion_map.py DEF CONGESTION_REPORT PNG")
    die, macros = read_def(sys.argv[1])
    entries = read_report(sys.argv[2])
    width, height = int(die[2] * SCALE) + 1, int(die[3] * SCALE) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    # Draw the macros grey
    for x0, y0, x1, y1 in macros:
        image[int(y0 * SCALE):int(y1 * SCALE), int(x0 * SCALE):int(x1 * SCALE)] = (200, 200, 200)

    # Sum the overflow of each gcell, horizontal in red and vertical in blue
    horizontal = np.zeros((height, width))
    vertical = np.zeros((height, width))
    for kind, over, x0, y0, x1, y1 in entries:
        target = horizontal if kind == "Horizontal" else vertical
        target[int(y0 * SCALE):int(y1 * SCALE) + 1, int(x0 * SCALE):int(x1 * SCALE) + 1] += over
    for grid, channel in ((horizontal, 0), (vertical, 2)):
        level = np.clip(grid / 10.0, 0.0, 1.0)
        mask = grid > 0
        for index in range(3):
            value = 255 if index == channel else 255 * (1 - level)
            image[..., index] = np.where(mask, np.minimum(image[..., index], value).astype(np.uint8), image[..., index])

    write_png(sys.argv[3], image)
    total_h = sum(e[1] for e in entries if e[0] == "Horizontal")
    total_v = sum(e[1] for e in entries if e[0] != "Horizontal")
    print(f"congestion_map: {len(entries)} crowded gcell edges, overflow {total_h} horizontal and {total_v} vertical; wrote {sys.argv[3]}")


if __name__ == "__main__":
    main()
