#!/usr/bin/env python3
"""Rewrite a truecolour PNG as a palette PNG, rounding colours until at most 256 remain."""

import struct
import sys
import zlib


def chunks(data):
    at = 8
    while at < len(data):
        length, kind = struct.unpack(">I4s", data[at:at + 8])
        yield kind, data[at + 8:at + 8 + length]
        at += 12 + length


def unfilter(raw, width, height, channels):
    stride = width * channels
    rows, previous, at = [], bytearray(stride), 0
    for _ in range(height):
        kind, line = raw[at], bytearray(raw[at + 1:at + 1 + stride])
        at += 1 + stride
        for i in range(stride):
            left = line[i - channels] if i >= channels else 0
            up = previous[i]
            corner = previous[i - channels] if i >= channels else 0
            if kind == 1:
                line[i] = (line[i] + left) & 255
            elif kind == 2:
                line[i] = (line[i] + up) & 255
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 255
            elif kind == 4:
                guess = left + up - corner
                near = min((abs(guess - left), 0, left), (abs(guess - up), 1, up), (abs(guess - corner), 2, corner))[2]
                line[i] = (line[i] + near) & 255
        rows.append(line)
        previous = line
    return rows


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def main(source, target):
    data = open(source, "rb").read()
    header = b"".join(body for kind, body in chunks(data) if kind == b"IHDR")
    width, height, depth, colour = struct.unpack(">IIBB", header[:10])
    if depth != 8 or colour not in (2, 6):
        sys.exit(f"{source}: only 8-bit RGB or RGBA is read")
    channels = 3 if colour == 2 else 4
    raw = zlib.decompress(b"".join(body for kind, body in chunks(data) if kind == b"IDAT"))
    rows = unfilter(raw, width, height, channels)

    for step in (1, 4, 8, 16, 32, 64):
        def rounded(line, x):
            return tuple(min(255, line[x * channels + c] // step * step + step // 2) if step > 1 else line[x * channels + c]
                         for c in range(3))
        colours = {rounded(line, x) for line in rows for x in range(width)}
        if len(colours) <= 256:
            break
    palette = {colour: index for index, colour in enumerate(sorted(colours))}
    indexed = [bytes([0] + [palette[rounded(line, x)] for x in range(width)]) for line in rows]

    table = b"".join(bytes(colour) for colour, _ in sorted(palette.items(), key=lambda item: item[1]))
    text = b"Comment\0made by flow/picture.tcl from the placed DEF, colours reduced by scripts/png_palette.py"
    result = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
              + chunk(b"PLTE", table) + chunk(b"tEXt", text)
              + chunk(b"IDAT", zlib.compress(b"".join(indexed), 9)) + chunk(b"IEND", b""))
    open(target, "wb").write(result)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
