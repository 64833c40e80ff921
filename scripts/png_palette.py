#!/usr/bin/env python3
"""Rewrites an RGB picture as an indexed PNG of at most 256 colours.

The layout viewer writes full-colour PNGs in which every cell outline is a new
colour edge, so a placed block of 50,000 cells comes out at half a megabyte. The
same picture with a palette is a fifth of that.

Usage: png_palette.py IN.png OUT.png
"""

import struct
import sys
import zlib

import numpy as np


def read_png(path):
    data = open(path, "rb").read()
    position = 8
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, colour = struct.unpack(">IIBB", body[:10])
            if depth != 8 or colour not in (2, 6):
                sys.exit(f"{path}: only 8-bit RGB or RGBA is read")
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length

    channels = 3 if colour == 2 else 4
    stride = width * channels
    rows = np.frombuffer(zlib.decompress(compressed), dtype=np.uint8).reshape(height, stride + 1)
    pixels = np.zeros((height, stride), dtype=np.int32)
    previous = np.zeros(stride, dtype=np.int32)
    for y in range(height):
        kind = rows[y, 0]
        line = rows[y, 1:].astype(np.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 255
        else:
            current = np.zeros(stride, dtype=np.int32)
            for x in range(stride):
                left = current[x - channels] if x >= channels else 0
                up = previous[x]
                corner = previous[x - channels] if x >= channels else 0
                if kind == 1:
                    predicted = left
                elif kind == 3:
                    predicted = (left + up) // 2
                else:
                    estimate = left + up - corner
                    to_left = abs(estimate - left)
                    to_up = abs(estimate - up)
                    to_corner = abs(estimate - corner)
                    if to_left <= to_up and to_left <= to_corner:
                        predicted = left
                    elif to_up <= to_corner:
                        predicted = up
                    else:
                        predicted = corner
                current[x] = (line[x] + predicted) & 255
        pixels[y] = current
        previous = current
    return pixels.reshape(height, width, channels)[:, :, :3].astype(np.uint8)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def write_indexed(path, pixels):
    height, width, _ = pixels.shape
    colours, index = np.unique(pixels.reshape(-1, 3), axis=0, return_inverse=True)
    if len(colours) > 256:
        # Three bits of red and green and two of blue, each shade shown by its mean colour
        coarse = (pixels[:, :, 0] >> 5).astype(np.int32) << 5 | (pixels[:, :, 1] >> 5) << 2 | (pixels[:, :, 2] >> 6)
        index = coarse.reshape(-1)
        colours = np.zeros((256, 3), dtype=np.uint8)
        flat = pixels.reshape(-1, 3)
        for shade in np.unique(index):
            colours[shade] = flat[index == shade].mean(axis=0)
    index = index.reshape(height, width).astype(np.uint8)
    scanlines = b"".join(b"\x00" + index[y].tobytes() for y in range(height))
    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    png += chunk(b"PLTE", colours.astype(np.uint8).tobytes())
    png += chunk(b"IDAT", zlib.compress(scanlines, 9))
    png += chunk(b"IEND", b"")
    open(path, "wb").write(png)


if __name__ == "__main__":
    write_indexed(sys.argv[2], read_png(sys.argv[1]))
