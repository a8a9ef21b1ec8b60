#!/usr/bin/env python3
import argparse
import struct
import sys
import zlib

import numpy


# The layout viewer leaves out cells smaller than a pixel, so the picture is
# drawn at a fine resolution and averaged down here to a small file.

def read_png(path):
    with open(path, "rb") as file:
        data = file.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise ValueError(f"{path} is not a PNG file")
    position = 8
    chunks = []
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        chunks.append((kind, data[position + 8:position + 8 + length]))
        position += 12 + length
    header = dict(chunks)[b"IHDR"]
    width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", header)
    channels = {2: 3, 6: 4}.get(colour)
    if depth != 8 or channels is None or interlace:
        raise ValueError(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    raw = zlib.decompress(b"".join(body for kind, body in chunks if kind == b"IDAT"))
    stride = width * channels
    rows = numpy.frombuffer(raw, dtype=numpy.uint8).reshape(height, stride + 1)
    image = numpy.zeros((height, stride), dtype=numpy.int32)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for index in range(height):
        kind = rows[index, 0]
        line = rows[index, 1:].astype(numpy.int32)
        if kind == 1:
            line = numpy.cumsum(line.reshape(width, channels), axis=0).reshape(stride) % 256
        elif kind == 2:
            line = (line + previous) % 256
        elif kind in (3, 4):
            out = numpy.zeros(stride, dtype=numpy.int32)
            for x in range(stride):
                left = out[x - channels] if x >= channels else 0
                up = previous[x]
                if kind == 3:
                    out[x] = (line[x] + (left + up) // 2) % 256
                else:
                    corner = previous[x - channels] if x >= channels else 0
                    estimate = left + up - corner
                    pick = min((abs(estimate - left), 0, left), (abs(estimate - up), 1, up),
                               (abs(estimate - corner), 2, corner))[2]
                    out[x] = (line[x] + pick) % 256
            line = out
        image[index] = line
        previous = line
    return image.reshape(height, width, channels)[:, :, :3]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Averages a PNG picture down by a whole factor.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=int, default=3)
    args = parser.parse_args()
    image = read_png(args.source)
    factor = args.factor
    height = image.shape[0] // factor * factor
    width = image.shape[1] // factor * factor
    blocks = image[:height, :width].reshape(height // factor, factor, width // factor, factor, 3)
    write_png(args.target, blocks.mean(axis=(1, 3)).round())
    return 0


if __name__ == "__main__":
    sys.exit(main())
