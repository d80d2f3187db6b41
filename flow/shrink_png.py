# Smaller copy of a layout picture for runs/: each block of N x N pixels keeps
# its brightest value, so that thin cell outlines survive. The copy is grey,
# or in colour with a fourth argument "colour", for highlighted cells.
import struct
import sys
import zlib


def read_png(path, colour_out):
    data = open(path, "rb").read()
    position = 8
    chunks = {}
    idat = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IDAT":
            idat += body
        else:
            chunks[kind] = body
        position += 12 + length
    width, height, depth, colour = struct.unpack(">IIBB", chunks[b"IHDR"][:10])
    if depth != 8 or colour not in (2, 6):
        raise SystemExit(f"shrink_png: {path} is not 8-bit RGB or RGBA")
    channels = 4 if colour == 6 else 3
    raw = zlib.decompress(idat)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    offset = 0
    for _ in range(height):
        kind = raw[offset]
        line = bytearray(raw[offset + 1:offset + 1 + stride])
        offset += 1 + stride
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
                best = min((abs(guess - left), 0, left), (abs(guess - up), 1, up), (abs(guess - corner), 2, corner))[2]
                line[i] = (line[i] + best) & 255
        if colour_out:
            rows.append(bytes(line[c + k] for c in range(0, stride, channels) for k in range(3)))
        else:
            rows.append(bytes(line[c] for c in range(0, stride, channels)))
        previous = line
    return width, height, rows


def write_png(path, width, height, rows, colour_out):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)
    raw = b"".join(b"\x00" + row for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, 2 if colour_out else 0, 0, 0, 0)
    open(path, "wb").write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


source, target, factor = sys.argv[1], sys.argv[2], int(sys.argv[3])
colour = len(sys.argv) > 4 and sys.argv[4] == "colour"
planes = 3 if colour else 1
width, height, rows = read_png(source, colour)
small = []
for top in range(0, height - factor + 1, factor):
    block_rows = rows[top:top + factor]
    small.append(bytes(max(row[(x + dx) * planes + k] for row in block_rows for dx in range(factor))
                       for x in range(0, width - factor + 1, factor) for k in range(planes)))
write_png(target, width // factor, height // factor, small, colour)
