"""Draw a placed DEF as a small PNG: cells as filled areas, macros outlined."""
import os
import re
import struct
import sys
import zlib

import numpy

# colours: logic cells, flops, macro fill and outline, keep-outs, die edge
LOGIC = numpy.array([40, 110, 190])
FLOPS = numpy.array([230, 120, 30])
MACRO_FILL = numpy.array([235, 235, 235])
MACRO_EDGE = numpy.array([170, 20, 20])
KEEPOUT = numpy.array([215, 225, 235])
EDGE = numpy.array([60, 60, 60])
OVERSAMPLE = 4


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", components):
        places.append((name, master, int(x) / units, int(y) / units, orient))
    keepouts = []
    if "\nBLOCKAGES" in text:
        blockages = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
        for block in re.findall(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages):
            keepouts.append([int(value) / units for value in block])
    return die, places, keepouts


def write_png(path, image):
    height, width, _ = image.shape
    rows = numpy.concatenate([numpy.zeros((height, 1), numpy.uint8), image.reshape(height, width * 3)], axis=1)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9))
                     + chunk(b"IEND", b""))


def read_units(text):
    # "name:regex:rrggbb" entries separated by spaces; a cell whose name matches takes the colour
    units = []
    for entry in text.split():
        name, pattern, colour = entry.rsplit(":", 2)
        units.append((name, re.compile(pattern), numpy.array([int(colour[k:k + 2], 16) for k in (0, 2, 4)])))
    return units


def main():
    def_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    sizes = read_lef_sizes(sys.argv[4:])
    units = read_units(os.environ.get("PICTURE_UNITS", ""))
    die, places, keepouts = read_def(def_file)
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    scale = width / die_width
    height = int(round(die_height * scale))
    fine = scale * OVERSAMPLE

    def span(x1, y1, x2, y2, step):
        # pixel rows count down from the north edge
        return (slice(int(round((die[3] - y2) * step)), max(int(round((die[3] - y2) * step)) + 1, int(round((die[3] - y1) * step)))),
                slice(int(round((x1 - die[0]) * step)), max(int(round((x1 - die[0]) * step)) + 1, int(round((x2 - die[0]) * step)))))

    # cell coverage, oversampled and then averaged down to the picture
    logic = numpy.zeros((height * OVERSAMPLE, width * OVERSAMPLE), numpy.float32)
    flops = numpy.zeros_like(logic)
    unit_cover = [numpy.zeros_like(logic) for _ in units]
    unit_count = [0 for _ in units]
    macros = []
    for name, master, x, y, orient in places:
        if master not in sizes:
            sys.exit(f"picture: no LEF view of {master}")
        cell_width, cell_height, kind = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        plain = name.replace("\\", "")
        unit = next((k for k, (_, pattern, _) in enumerate(units) if pattern.match(plain)), None)
        if kind == "BLOCK":
            macros.append((x, y, x + cell_width, y + cell_height))
        elif unit is not None:
            unit_cover[unit][span(x, y, x + cell_width, y + cell_height, fine)] = 1.0
            unit_count[unit] += 1
        elif master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL")):
            flops[span(x, y, x + cell_width, y + cell_height, fine)] = 1.0
        elif not master.startswith("TAPCELL"):
            logic[span(x, y, x + cell_width, y + cell_height, fine)] = 1.0
    shape = (height, OVERSAMPLE, width, OVERSAMPLE)
    logic = logic.reshape(shape).mean(axis=(1, 3))
    flops = flops.reshape(shape).mean(axis=(1, 3))
    unit_cover = [numpy.minimum(1.0, numpy.round(cover.reshape(shape).mean(axis=(1, 3)) * 8) / 4) for cover in unit_cover]
    for (name, _, colour), count in zip(units, unit_count):
        if count == 0:
            sys.exit(f"picture: no cell of unit {name}")
        print(f"picture: {name} {count} cells, colour {''.join(f'{int(c):02x}' for c in colour)}")

    # a few shades only, so the file stays small
    logic = numpy.round(logic * 4) / 4
    flops = numpy.round(flops * 4) / 4

    image = numpy.full((height, width, 3), 255.0)
    for box in keepouts:
        image[span(*box, scale)] = KEEPOUT
    for box in macros:
        image[span(*box, scale)] = MACRO_FILL
    layers = [(logic, LOGIC), (flops, FLOPS)] + [(cover, colour) for cover, (_, _, colour) in zip(unit_cover, units)]
    for share, colour in layers:
        image = image * (1 - share[..., None]) + colour * share[..., None]
    for x1, y1, x2, y2 in macros:
        rows, columns = span(x1, y1, x2, y2, scale)
        image[rows, columns.start:columns.start + 2] = MACRO_EDGE
        image[rows, columns.stop - 2:columns.stop] = MACRO_EDGE
        image[rows.start:rows.start + 2, columns] = MACRO_EDGE
        image[rows.stop - 2:rows.stop, columns] = MACRO_EDGE
    image[:1, :], image[-1:, :], image[:, :1], image[:, -1:] = EDGE, EDGE, EDGE, EDGE
    write_png(png_file, image.astype(numpy.uint8))


main()
