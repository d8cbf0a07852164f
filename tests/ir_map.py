#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import struct
import sys
import zlib

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
EMPTY = (225, 225, 225)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)

# Viridis, sampled at five points
COLOURS = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]

# 5 x 7 glyphs for the labels, one string of five bits per row
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    " ": ["00000"] * 7,
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "u": ["00000", "00000", "10001", "10001", "10001", "10011", "01101"],
    "d": ["00001", "00001", "01101", "10011", "10001", "10001", "01111"],
    "r": ["00000", "00000", "10110", "11001", "10000", "10000", "10000"],
    "o": ["00000", "00000", "01110", "10001", "10001", "10001", "01110"],
    "p": ["00000", "11110", "10001", "10001", "11110", "10000", "10000"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11100", "10010", "10001", "10001", "10001", "10010", "11100"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "N": ["10001", "11001", "10101", "10011", "10001", "10001", "10001"],
    "G": ["01110", "10001", "10000", "10111", "10001", "10001", "01111"],
}


class BadInput(Exception):
    pass


# INPUT
def read_rail(path, supply, ground_names):
    if not os.path.isfile(path):
        raise BadInput(f"{path} not found")
    with open(path, newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header is None:
            raise BadInput(f"{path} is empty")
        if [name.strip() for name in header] != COLUMNS:
            raise BadInput(f"{path}: columns {header}, expected {COLUMNS}")
        nodes = []
        terminals = collections.Counter()
        for row in reader:
            if len(row) != len(COLUMNS):
                raise BadInput(f"{path} line {reader.line_num}: {len(row)} fields, expected {len(COLUMNS)}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise BadInput(f"{path} line {reader.line_num}: cannot read {row[3:6]}")
            if not 0.0 <= volts <= supply:
                raise BadInput(f"{path} line {reader.line_num}: {volts} V lies outside 0 to {supply} V")
            nodes.append((row[0], x, y, volts))
            terminals[row[1].upper()] += 1
    if not nodes:
        raise BadInput(f"{path} has no rows")

    # The rail is named by its terminal on most nodes, because macros and pads use others
    rail = terminals.most_common(1)[0][0]
    ground = rail in ground_names
    drops = [(volts if ground else supply - volts, instance, x, y) for instance, x, y, volts in nodes]
    return rail, drops


# IMAGE
def colour(value):
    value = min(max(value, 0.0), 1.0) * (len(COLOURS) - 1)
    index = min(int(value), len(COLOURS) - 2)
    part = value - index
    low, high = COLOURS[index], COLOURS[index + 1]
    return tuple(round(a + (b - a) * part) for a, b in zip(low, high))


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def draw_text(pixels, text, left, top, size):
    for number, character in enumerate(text):
        glyph = GLYPHS.get(character, ["11111"] + ["10001"] * 5 + ["11111"])
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit != "1":
                    continue
                for dy in range(size):
                    for dx in range(size):
                        x = left + (number * 6 + column) * size + dx
                        y = top + row * size + dy
                        if 0 <= y < len(pixels) and 0 <= x < len(pixels[0]):
                            pixels[y][x] = INK


def draw_map(path, rail, grid, worst, scale_mv, pixel):
    rows = len(grid)
    columns = len(grid[0])
    size = 2
    line = 8 * size
    margin = 10
    bar_width = 20
    label_width = 9 * 6 * size
    map_top = margin + line + margin
    width = margin + columns * pixel + margin + bar_width + 6 + label_width + margin
    height = map_top + rows * pixel + margin
    pixels = [[BACKGROUND] * width for _ in range(height)]

    draw_text(pixels, f"{rail} drop", margin, margin, size)

    # Die y grows upward and image rows grow downward
    for row in range(rows):
        for column in range(columns):
            value = grid[row][column]
            shade = EMPTY if value is None else colour(value / scale_mv)
            top = map_top + (rows - 1 - row) * pixel
            for dy in range(pixel):
                pixels[top + dy][margin + column * pixel:margin + (column + 1) * pixel] = [shade] * pixel

    # Cross on the worst bin
    row, column = worst
    centre_x = margin + column * pixel + pixel // 2
    centre_y = map_top + (rows - 1 - row) * pixel + pixel // 2
    for offset in range(-6, 7):
        for x, y in ((centre_x + offset, centre_y), (centre_x, centre_y + offset)):
            if margin <= x < margin + columns * pixel and map_top <= y < map_top + rows * pixel:
                pixels[y][x] = INK

    bar_left = margin + columns * pixel + margin
    bar_height = rows * pixel
    for offset in range(bar_height):
        shade = colour(1.0 - offset / max(bar_height - 1, 1))
        pixels[map_top + offset][bar_left:bar_left + bar_width] = [shade] * bar_width
    label_left = bar_left + bar_width + 6
    for fraction in (1.0, 0.5, 0.0):
        top = map_top + round((1.0 - fraction) * (bar_height - 1)) - 7 * size // 2
        top = min(max(top, map_top), map_top + bar_height - 7 * size)
        draw_text(pixels, f"{fraction * scale_mv:.2f} mV", label_left, top, size)

    write_png(path, pixels)


def bin_drops(drops, extent, bin_um):
    x0, y0, x1, y1 = extent
    columns = max(1, int((x1 - x0) / bin_um + 0.999))
    rows = max(1, int((y1 - y0) / bin_um + 0.999))
    grid = [[None] * columns for _ in range(rows)]
    worst = (None, 0, 0)
    for drop, _, x, y in drops:
        column = min(max(int((x - x0) / bin_um), 0), columns - 1)
        row = min(max(int((y - y0) / bin_um), 0), rows - 1)
        millivolts = drop * 1000.0
        if grid[row][column] is None or millivolts > grid[row][column]:
            grid[row][column] = millivolts
        if worst[0] is None or millivolts > worst[0]:
            worst = (millivolts, row, column)
    return grid, worst[1:]


def main():
    parser = argparse.ArgumentParser(description="Map of the static IR drop of each rail from the sign-off "
                                                 "run's voltage files.")
    parser.add_argument("files", nargs="+", help="NET.voltage.csv files")
    parser.add_argument("--supply", type=float, default=1.2, help="supply in V")
    parser.add_argument("--ground", default="VSS", help="comma-separated ground rails")
    parser.add_argument("--die", help="die size in um, W or W,H (default: extent of the nodes)")
    parser.add_argument("--bin", type=float, default=10.0, help="bin size in um")
    parser.add_argument("--pixel", type=int, help="pixels per bin (default: about 600 pixels across)")
    parser.add_argument("--scale", type=float, help="top of the colour scale in mV (default: worst of all rails)")
    parser.add_argument("--out", default="build/own/ir_map", help="folder of the ir_drop_RAIL.png files")
    args = parser.parse_args()

    try:
        rails = [read_rail(path, args.supply, set(args.ground.upper().split(","))) for path in args.files]
    except (BadInput, OSError, UnicodeDecodeError, csv.Error) as error:
        print(f"IR MAP FAIL: {error}")
        return 1
    names = [rail for rail, _ in rails]
    if len(set(names)) != len(names):
        print(f"IR MAP FAIL: one rail in two files ({', '.join(names)})")
        return 1
    if args.bin <= 0:
        print(f"IR MAP FAIL: bin size {args.bin} um")
        return 1

    if args.die:
        try:
            sizes = [float(value) for value in args.die.split(",")]
        except ValueError:
            print(f"IR MAP FAIL: die size {args.die} is not W or W,H in um")
            return 1
        extent = (0.0, 0.0, sizes[0], sizes[-1])
    else:
        points = [(x, y) for _, drops in rails for _, _, x, y in drops]
        extent = (min(x for x, _ in points), min(y for _, y in points),
                  max(x for x, _ in points), max(y for _, y in points))
    scale_mv = args.scale or max(max(drop for drop, *_ in drops) for _, drops in rails) * 1000.0
    scale_mv = max(scale_mv, 1e-3)

    # REPORT AND MAPS
    os.makedirs(args.out, exist_ok=True)
    print(f"supply {args.supply} V, {args.bin:g} um bins over ({extent[0]:.0f}, {extent[1]:.0f}) to "
          f"({extent[2]:.0f}, {extent[3]:.0f}) um, scale 0 to {scale_mv:.2f} mV")
    print(f"{'rail':<6} {'nodes':>7} {'worst mV':>9} {'worst %':>8} {'mean mV':>8}  worst at")
    for rail, drops in rails:
        worst, instance, x, y = max(drops)
        mean = sum(drop for drop, *_ in drops) / len(drops)
        print(f"{rail:<6} {len(drops):>7} {worst * 1000:>9.3f} {100 * worst / args.supply:>8.3f} "
              f"{mean * 1000:>8.3f}  {instance} ({x:.2f}, {y:.2f})")
        path = os.path.join(args.out, f"ir_drop_{rail.lower()}.png")
        grid, worst_bin = bin_drops(drops, extent, args.bin)
        pixel = args.pixel or max(1, 600 // max(len(grid), len(grid[0])))
        draw_map(path, rail, grid, worst_bin, scale_mv, pixel)
        print(f"       map {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
