#!/usr/bin/env python3
"""Rewrites a layout picture as a small palette PNG for the run records."""
import struct
import sys
import zlib

import numpy as np


def paeth(left, up, corner):
    estimate = left + up - corner
    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
    return (left, up, corner)[distances.index(min(distances))]


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"shrink_png: {path} is not a PNG file")
    position = 8
    pixels = b""
    while position < len(data):
        length, = struct.unpack(">I", data[position:position + 4])
        kind = data[position + 4:position + 8]
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            pixels += body
    if depth != 8 or interlace or colour not in (2, 6):
        sys.exit(f"shrink_png: {path} is not 8-bit RGB or RGBA without interlace")
    channels = 3 if colour == 2 else 4
    raw = zlib.decompress(pixels)
    stride = width * channels
    image = np.zeros((height, stride), dtype=np.int32)
    previous = np.zeros(stride, dtype=np.int32)
    offset = 0
    for row in range(height):
        kind = raw[offset]
        line = np.frombuffer(raw[offset + 1:offset + 1 + stride], dtype=np.uint8).astype(np.int32)
        offset += 1 + stride
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 255
        else:
            current = np.zeros(stride, dtype=np.int32)
            for i in range(stride):
                left = current[i - channels] if i >= channels else 0
                corner = previous[i - channels] if i >= channels else 0
                if kind == 1:
                    guess = left
                elif kind == 3:
                    guess = (left + previous[i]) // 2
                else:
                    guess = paeth(left, previous[i], corner)
                current[i] = (line[i] + guess) & 255
        image[row] = current
        previous = current
    return image.reshape(height, width, channels)[:, :, :3]


def write_png(path, image):
    height, width, _ = image.shape
    levels = image // 64
    keys = levels[:, :, 0] * 16 + levels[:, :, 1] * 4 + levels[:, :, 2]
    colours, index = np.unique(keys, return_inverse=True)
    index = index.reshape(height, width).astype(np.uint8)
    palette = b"".join(bytes(((key >> 4) * 85, ((key >> 2) & 3) * 85, (key & 3) * 85)) for key in colours)
    rows = b"".join(b"\x00" + index[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette)
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


if len(sys.argv) != 3:
    sys.exit("usage: shrink_png.py PICTURE.png SMALL.png")
write_png(sys.argv[2], read_png(sys.argv[1]))
