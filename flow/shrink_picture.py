"""Shrink a layout picture to 800 pixels wide in grey; cells then show as shades."""
import struct
import sys
import zlib

import numpy as np


def read_png(path):
    with open(path, "rb") as file:
        data = file.read()
    position = 8
    idat = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            idat += body
        position += 12 + length
    if depth != 8 or colour not in (2, 6) or interlace:
        raise SystemExit(f"{path}: only 8-bit RGB or RGBA pictures without interlace")
    channels = 3 if colour == 2 else 4
    raw = zlib.decompress(idat)
    stride = width * channels
    image = np.zeros((height, stride), dtype=np.uint8)
    previous = np.zeros(stride, dtype=np.int32)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = np.frombuffer(raw, dtype=np.uint8, count=stride, offset=start + 1).astype(np.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 0xFF
        else:
            current = np.zeros(stride, dtype=np.int32)
            for x in range(stride):
                left = current[x - channels] if x >= channels else 0
                up = previous[x]
                corner = previous[x - channels] if x >= channels else 0
                if kind == 1:
                    guess = left
                elif kind == 3:
                    guess = (left + up) // 2
                else:
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    guess = (left, up, corner)[distances.index(min(distances))]
                current[x] = (line[x] + guess) & 0xFF
        image[row] = current
        previous = current
    return image.reshape(height, width, channels)[:, :, :3]


def write_png(path, grey):
    height, width = grey.shape
    rows = b"".join(b"\x00" + grey[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    header = struct.pack(">IIBBBBB", width, height, 8, 0, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                   + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


source, target = sys.argv[1], sys.argv[2]
picture = read_png(source).astype(np.float32).mean(axis=2)
factor = max(1, picture.shape[1] // 800)
height, width = (picture.shape[0] // factor) * factor, (picture.shape[1] // factor) * factor
halved = picture[:height, :width].reshape(height // factor, factor, width // factor, factor).mean(axis=(1, 3))

# Sixteen shades keep the file small
shades = (np.clip(halved * 1.6, 0, 255) // 16 * 17).astype(np.uint8)
write_png(target, shades)
