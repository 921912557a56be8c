#!/usr/bin/env python3
# Congestion map of a placed level

import argparse
import re
import struct
import sys
import zlib


# Read the die, the blocks and the cell sites of a DEF
def read_def(path, block_masters):
    die = None
    blocks = []
    cells = []
    scale = 1000.0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [float(value) / scale for value in re.findall(r"-?\d+", line)]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    x = float(match.group(3)) / scale
                    y = float(match.group(4)) / scale
                    if match.group(2) in block_masters:
                        blocks.append((match.group(2), x, y))
                    else:
                        cells.append((x, y))
    if die is None:
        sys.exit(f"congestion_image: no DIEAREA in {path}")
    return die, blocks, cells


# Read the size of each block master from its LEF
def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_markers(path):
    markers = []
    pattern = re.compile(r"comment: .*?congestion:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", re.S)
    with open(path) as handle:
        text = handle.read()
    for match in pattern.finditer(text):
        markers.append((int(match.group(1)), *[float(value) for value in match.group(2, 3, 4, 5)]))
    return markers


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the blocks and SRAMs")
    parser.add_argument("--congestion", required=True, help="the global router's congestion report")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, blocks, cells = read_def(args.def_path, set(sizes))
    markers = read_markers(args.congestion)
    print(f"congestion_image: {len(cells)} cells, {len(blocks)} blocks, {len(markers)} congested gcell edges")

    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    pixels = bytearray(width * height * 3)

    def paint(x1, y1, x2, y2, colour, add=False):
        px1 = max(0, int((x1 - die[0]) * args.scale))
        px2 = min(width - 1, int((x2 - die[0]) * args.scale))
        py1 = max(0, int((die[3] - y2) * args.scale))
        py2 = min(height - 1, int((die[3] - y1) * args.scale))
        for py in range(py1, py2 + 1):
            for px in range(px1, px2 + 1):
                offset = (py * width + px) * 3
                for channel in range(3):
                    value = pixels[offset + channel] + colour[channel] if add else colour[channel]
                    pixels[offset + channel] = min(255, value)

    # Draw blocks grey, cells as a blue density, and each congested edge red by its overflow
    for master, x, y in blocks:
        block_width, block_height = sizes[master]
        paint(x, y, x + block_width, y + block_height, (70, 70, 70))
    for x, y in cells:
        paint(x, y, x + 0.3, y + 0.27, (0, 12, 40), add=True)
    for overflow, x1, y1, x2, y2 in markers:
        paint(x1, y1, x2, y2, (min(255, 120 + 45 * overflow), 0, 0))

    write_png(args.out, width, height, pixels)
    print(f"congestion_image: wrote {args.out} ({width} x {height})")


if __name__ == "__main__":
    main()
