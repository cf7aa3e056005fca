#!/usr/bin/env python3
"""Palette copy of a layout picture."""

import argparse
import struct
import sys
import zlib
from collections import Counter
from pathlib import Path

SIGNATURE = b"\x89PNG\r\n\x1a\n"


def chunks(data):
    position = len(SIGNATURE)
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        yield kind, data[position + 8:position + 8 + length]
        position += 12 + length


def read_png(path):
    data = Path(path).read_bytes()
    if not data.startswith(SIGNATURE):
        sys.exit(f"image_palette: {path} is not a PNG file")
    header, compressed = None, b""
    for kind, body in chunks(data):
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
    width, height, depth, color, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(color)
    if depth != 8 or channels is None or interlace:
        sys.exit(f"image_palette: {path} is not an 8-bit RGB or RGBA picture without interlace")

    # Undo the row filters
    raw = zlib.decompress(compressed)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            if kind == 1:
                line[index] = (line[index] + left) & 255
            elif kind == 2:
                line[index] = (line[index] + up) & 255
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 255
            elif kind == 4:
                corner = previous[index - channels] if index >= channels else 0
                guess = left + up - corner
                nearest = min((abs(guess - left), 0, left), (abs(guess - up), 1, up), (abs(guess - corner), 2, corner))
                line[index] = (line[index] + nearest[2]) & 255
        rows.append([bytes(line[x:x + 3]) for x in range(0, stride, channels)])
        previous = line
    return width, height, rows


def write_palette_png(path, width, height, rows, colors):
    counts = Counter(pixel for row in rows for pixel in row)
    palette = [color for color, _ in counts.most_common(colors)]
    index_of = {color: index for index, color in enumerate(palette)}

    # Map each rarer color to its nearest palette entry
    def nearest(pixel):
        if pixel not in index_of:
            index_of[pixel] = min(range(len(palette)),
                                  key=lambda index: sum((a - b) ** 2 for a, b in zip(pixel, palette[index])))
        return index_of[pixel]

    raw = b"".join(b"\x00" + bytes(nearest(pixel) for pixel in row) for row in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    data = (SIGNATURE + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
            + chunk(b"PLTE", b"".join(palette)) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    Path(path).write_bytes(data)
    return len(counts), len(data)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="RGB or RGBA PNG picture")
    parser.add_argument("target", help="palette PNG to write")
    parser.add_argument("--colors", type=int, default=256, help="palette size, at most 256")
    parser.add_argument("--limit-kb", type=float, help="fail when the copy is larger")
    args = parser.parse_args()
    if not 2 <= args.colors <= 256:
        parser.error("--colors must lie between 2 and 256")

    print(f"image_palette: reading {args.source}", flush=True)
    width, height, rows = read_png(args.source)
    found, size = write_palette_png(args.target, width, height, rows, args.colors)
    print(f"image_palette: {args.target}, {width} x {height}, {found} colors to {min(found, args.colors)}, "
          f"{size / 1000:.0f} kB")
    if args.limit_kb and size > args.limit_kb * 1000:
        sys.exit(f"image_palette: {size / 1000:.0f} kB is over the limit of {args.limit_kb:g} kB")


if __name__ == "__main__":
    main()
