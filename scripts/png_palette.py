# Usage: png_palette.py IN.png OUT.png COLOURS
import struct, sys, zlib
from collections import Counter

def read_png(path):
    data = open(path, 'rb').read()
    pos, chunks = 8, []
    while pos < len(data):
        length, kind = struct.unpack('>I4s', data[pos:pos + 8])
        chunks.append((kind, data[pos + 8:pos + 8 + length]))
        pos += 12 + length
    width, height, depth, colour, _, _, interlace = struct.unpack('>IIBBBBB', chunks[0][1])
    assert depth == 8 and colour in (2, 6) and interlace == 0
    channels = 4 if colour == 6 else 3
    raw = zlib.decompress(b''.join(body for kind, body in chunks if kind == b'IDAT'))
    stride = width * channels
    rows, previous, pos = [], bytearray(stride), 0
    for _ in range(height):
        kind, line = raw[pos], bytearray(raw[pos + 1:pos + 1 + stride])
        pos += 1 + stride
        for i in range(stride):
            left = line[i - channels] if i >= channels else 0
            up = previous[i]
            corner = previous[i - channels] if i >= channels else 0
            if kind == 1: line[i] = (line[i] + left) & 255
            elif kind == 2: line[i] = (line[i] + up) & 255
            elif kind == 3: line[i] = (line[i] + (left + up) // 2) & 255
            elif kind == 4:
                p = left + up - corner
                pa, pb, pc = abs(p - left), abs(p - up), abs(p - corner)
                line[i] = (line[i] + (left if pa <= pb and pa <= pc else up if pb <= pc else corner)) & 255
        rows.append([tuple(line[j:j + 3]) for j in range(0, stride, channels)])
        previous = line
    return width, height, rows

def write_png(path, width, height, rows, colours):
    index = {c: i for i, c in enumerate(colours)}
    raw = b''.join(b'\0' + bytes(index[p] for p in row) for row in rows)
    def chunk(kind, body):
        return struct.pack('>I', len(body)) + kind + body + struct.pack('>I', zlib.crc32(kind + body) & 0xffffffff)
    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n')
        handle.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b'PLTE', b''.join(bytes(c) for c in colours)))
        handle.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        handle.write(chunk(b'IEND', b''))

# REDUCTION
# The most frequent colours form the palette, and every other colour takes its nearest.
width, height, rows = read_png(sys.argv[1])
count = int(sys.argv[3])
palette = [c for c, _ in Counter(p for row in rows for p in row).most_common(count)]
nearest = {}
def near(p):
    if p not in nearest:
        nearest[p] = min(palette, key=lambda c: sum((a - b) ** 2 for a, b in zip(c, p)))
    return nearest[p]
rows = [[near(p) for p in row] for row in rows]
write_png(sys.argv[2], width, height, rows, palette)
