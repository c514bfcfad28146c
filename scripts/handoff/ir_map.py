import argparse
import re
import struct
import sys
import tomllib
import zlib

import numpy

# glyphs of five rows for the legend
GLYPHS = {
    "0": "111 101 101 101 111", "1": "010 110 010 010 111", "2": "111 001 111 100 111", "3": "111 001 111 001 111",
    "4": "101 101 111 001 001", "5": "111 100 111 001 111", "6": "111 100 111 101 111", "7": "111 001 001 001 001",
    "8": "111 101 111 101 111", "9": "111 101 111 001 111", ".": "0 0 0 0 1", " ": "00 00 00 00 00",
    "m": "00000 00000 11110 10101 10101", "V": "101 101 101 101 010", "D": "110 101 101 101 110", "S": "111 100 111 001 111",
}

# dark blue through green to yellow up to the limit
STOPS = [(0.0, (48, 18, 110)), (0.35, (33, 120, 150)), (0.7, (60, 185, 110)), (1.0, (250, 230, 40))]
OVER = (230, 40, 200)
EMPTY = (35, 35, 35)


def colour(share):
    if share > 1.0:
        return OVER
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def text(image, x, y, string, scale=2):
    for glyph in string:
        rows = GLYPHS[glyph].split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = (255, 255, 255)
        x += (len(rows[0]) + 1) * scale


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def log_figures(path):
    wanted = {"Net": None, "Total power": "W", "Supply voltage": "V", "Average IR drop": "V",
              "Worstcase IR drop": "V", "Percentage drop": "%"}
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(Net|Total power|Supply voltage|Average IR drop|Worstcase IR drop|Percentage drop)\s*:\s*(\S+)", line)
            if match and match.group(1) not in found:
                found[match.group(1)] = match.group(2)
    missing = [key for key in wanted if key not in found]
    if missing:
        sys.exit(f"FAIL: {path} has no line for {', '.join(missing)}")
    return {key: (value if key == "Net" else float(value)) for key, value in found.items()}


def draw(rail, voltages, figures, supply, limit_pct, out, target_width):
    names = []
    points = []
    with open(voltages) as handle:
        header = handle.readline().strip().split(",")
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"FAIL: {voltages} has the columns {header}")
        for line in handle:
            instance, _, _, x, y, volts = line.rstrip("\n").split(",")
            names.append(instance)
            points.append((float(x), float(y), float(volts)))
    if not points:
        sys.exit(f"FAIL: {voltages} has no nodes")
    data = numpy.array(points)

    # drop toward the rail: below the supply on a power net, above ground on a ground net
    power = figures["Supply voltage"] > 0
    drop_mv = 1000.0 * (figures["Supply voltage"] - data[:, 2] if power else data[:, 2])
    worst = int(numpy.argmax(drop_mv))
    logged_mv = 1000.0 * figures["Worstcase IR drop"]
    if abs(drop_mv[worst] - logged_mv) > 0.05:
        sys.exit(f"FAIL: worst node drop {drop_mv[worst]:.2f} mV in {voltages}, {logged_mv:.2f} mV in its log")
    limit_mv = 10.0 * limit_pct * supply

    # worst node of each pixel, north up
    x0, y0 = data[:, 0].min(), data[:, 1].min()
    step = max(data[:, 0].max() - x0, data[:, 1].max() - y0) / target_width
    columns = ((data[:, 0] - x0) / step).astype(int)
    rows = ((data[:, 1] - y0) / step).astype(int)
    width, height = columns.max() + 1, rows.max() + 1
    worst_of = numpy.full((height, width), -1.0)
    numpy.maximum.at(worst_of, (height - 1 - rows, columns), drop_mv)

    # pixels between cell rows take their neighbours' worst, so that rows do not stripe the map
    padded = numpy.pad(worst_of, 1, constant_values=-1.0)
    around = numpy.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width] for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    shown = numpy.where(worst_of >= 0, worst_of, around)

    # a lone node (a hardened block's current point in the level above) is drawn as a square
    filled = (worst_of >= 0).astype(int)
    padded = numpy.pad(filled, 3)
    neighbours = sum(padded[3 + dy:3 + dy + height, 3 + dx:3 + dx + width] for dy in range(-3, 4) for dx in range(-3, 4))
    lone = list(zip(*numpy.nonzero((filled == 1) & (neighbours == 1))))

    legend = 90
    image = numpy.zeros((max(height, 160), width + legend, 3), dtype=numpy.uint8)
    image[:, :] = EMPTY
    for row, column in zip(*numpy.nonzero(shown >= 0)):
        image[row, column] = colour(shown[row, column] / limit_mv)
    for row, column in lone:
        image[max(row - 4, 0):row + 5, max(column - 4, 0):column + 5] = (255, 255, 255)
        image[max(row - 3, 0):row + 4, max(column - 3, 0):column + 4] = colour(worst_of[row, column] / limit_mv)

    # the worst node, ringed in white
    row, column = height - 1 - rows[worst], columns[worst]
    for offset in range(-6, 7):
        for y, x in ((row - 6, column + offset), (row + 6, column + offset), (row + offset, column - 6), (row + offset, column + 6)):
            if 0 <= y < height and 0 <= x < width:
                image[y, x] = (255, 255, 255)

    # legend: the colour bar from no drop to the level's limit, over it above, and the rail
    bar_top, bar_bottom = 30, image.shape[0] - 20
    for row in range(bar_top, bar_bottom):
        image[row, width + 10:width + 26] = colour((bar_bottom - row) / (bar_bottom - bar_top))
    image[bar_top - 6:bar_top - 2, width + 10:width + 26] = OVER
    text(image, width + 10, 8, rail)
    text(image, width + 30, bar_top - 4, f"{limit_mv:.1f}")
    text(image, width + 30, bar_top + 8, "mV")
    text(image, width + 30, bar_bottom - 10, "0")
    write_png(out, image)

    print(f"{rail}: worst drop {drop_mv[worst]:.2f} mV ({figures['Percentage drop']:.2f}%) at {names[worst]} "
          f"({data[worst, 0]:.3f}, {data[worst, 1]:.3f}) um, average {1000.0 * figures['Average IR drop']:.2f} mV, "
          f"limit {limit_pct:.1f}% ({limit_mv:.1f} mV), {'over' if drop_mv[worst] > limit_mv else 'within'} the limit, "
          f"{len(points)} nodes, {len(lone)} drawn as squares, map {out} ({width} x {height} pixels of {step:.3f} um)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder with RAIL.log and RAIL.voltage.csv")
    parser.add_argument("--rails", nargs="+", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--out", required=True, help="folder for RAIL.png")
    parser.add_argument("--width", type=int, default=640)
    arguments = parser.parse_args()

    with open(arguments.limits, "rb") as handle:
        limit_pct = tomllib.load(handle)["limits"]["ir_drop_pct"]
    figures = {rail: log_figures(f"{arguments.ir}/{rail}.log") for rail in arguments.rails}
    supplies = {figure["Supply voltage"] for figure in figures.values() if figure["Supply voltage"] > 0}
    if len(supplies) != 1:
        sys.exit(f"FAIL: the rails' logs give the supply voltages {sorted(supplies)}")
    supply = supplies.pop()
    power_mw = {round(1000.0 * figure["Total power"], 1) for figure in figures.values()}
    print(f"supply {supply:.3f} V, total power {' and '.join(str(value) for value in sorted(power_mw))} mW")
    for rail in arguments.rails:
        if figures[rail]["Net"] != rail:
            sys.exit(f"FAIL: {arguments.ir}/{rail}.log is of net {figures[rail]['Net']}")
        draw(rail, f"{arguments.ir}/{rail}.voltage.csv", figures[rail], supply, limit_pct, f"{arguments.out}/{rail}.png", arguments.width)


if __name__ == "__main__":
    main()
