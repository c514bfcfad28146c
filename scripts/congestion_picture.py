"""Draw a gcell usage map (share of east-west tracks in use) as a PNG, with the spine's edges marked."""
import struct
import sys
import zlib


def colour(use):
    # blue when empty, green to yellow up to 70%, red from full
    if use >= 1.0:
        return (220, 30, 30)
    if use >= 0.7:
        return (250, 200, 40)
    level = int(255 * use / 0.7)
    return (20, level, 255 - level)


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(sum(row, ())) for row in pixels)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    source, target, scale = sys.argv[1], sys.argv[2], int(sys.argv[3])
    with open(source) as handle:
        _, rows, spine_bottom, spine_top, bottom, top = [float(value) for value in handle.readline().split()]
        grid = [[float(value) for value in line.split()] for line in handle if line.strip()]
    # the spine's edges as grey lines across the die
    edges = {int(rows - (y - bottom) / (top - bottom) * rows) for y in (spine_bottom, spine_top)}
    grid.reverse()
    pixels = []
    for index, row in enumerate(grid):
        line = []
        for use in row:
            line.extend([colour(use)] * scale)
        if index in edges:
            line = [(120, 120, 120)] * len(line)
        pixels.extend([line] * scale)
    write_png(target, pixels, len(pixels[0]), len(pixels))


main()
