#!/usr/bin/env python3

import argparse
import re
import struct
import sys
import zlib
from collections import Counter

SCALE = 4  # pixels a micron
COLORS = {"background": (245, 245, 245), "core": (225, 225, 225), "macro": (90, 100, 115),
          "Horizontal": (220, 60, 40), "Vertical": (40, 90, 220)}


def read_layout(path):
    units = die = None
    core = None
    macros = []
    sizes = {}
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = re.findall(r"\nROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text)
    if rows:
        xs = [int(r[0]) for r in rows] + [int(r[0]) + int(r[2]) * int(r[3]) for r in rows]
        ys = [int(r[1]) for r in rows]
        core = (min(xs) / units, min(ys) / units, max(xs) / units, (max(ys) + 270) / units)
    for name, master, x, y, orient in re.findall(
            r"\n\s*- (\S+) (fakeregfile_\S+)\s.*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text):
        macros.append((int(x) / units, int(y) / units, orient))
    return die, core, macros


def main():
    parser = argparse.ArgumentParser(description="Global-route congestion over the die as a PNG.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--congestion", required=True, help="the global router's congestion report")
    parser.add_argument("--macro-size", nargs=2, type=float, default=[8.36, 28.0])
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    die, core, macros = read_layout(arguments.def_path)
    width, height = int(die[2] * SCALE) + 1, int(die[3] * SCALE) + 1
    pixels = [[COLORS["background"]] * width for _ in range(height)]

    def fill(x1, y1, x2, y2, color):
        for row in range(max(0, int(y1 * SCALE)), min(height, int(y2 * SCALE) + 1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, int(x1 * SCALE)), min(width, int(x2 * SCALE) + 1)):
                line[column] = color

    if core:
        fill(*core, COLORS["core"])
    for x, y, orient in macros:
        w, h = arguments.macro_size
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        fill(x, y, x + w, y + h, COLORS["macro"])

    # Each marker is a gcell edge over its adjusted capacity, shaded by how far.
    counts = Counter()
    with open(arguments.congestion) as handle:
        text = handle.read()
    for kind, capacity, usage, box in re.findall(
            r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+).*?bbox = (\([^)]*\) - \([^)]*\))",
            text, re.S):
        x1, y1, x2, y2 = (float(v) for v in re.findall(r"-?\d+\.?\d*", box))
        over = int(usage) - int(capacity)
        base = COLORS[kind]
        strength = min(1.0, max(0.35, 0.35 + 0.15 * over))
        color = tuple(int(255 - (255 - c) * strength) for c in base)
        fill(x1, y1, x2, y2, color)
        counts[kind] += 1

    raw = b"".join(b"\x00" + b"".join(struct.pack("BBB", *p) for p in line) for line in pixels)
    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)
    with open(arguments.output, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))
    print(f"wrote {arguments.output}, {width} x {height} px: {counts['Horizontal']} horizontal and"
          f" {counts['Vertical']} vertical gcell edges over the adjusted capacity")
    return 0


if __name__ == "__main__":
    sys.exit(main())
