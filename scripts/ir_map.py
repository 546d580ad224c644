#!/usr/bin/env python3
import argparse
import csv
import re
import shutil
import struct
import subprocess
import sys
import zlib

SUPPLY = 0.7
LIMIT_PCT = 3.0
BIN_UM = 2.0
SCALE = 3
EMPTY = (90, 90, 90)


def die_size(def_path):
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    raise ValueError(f"{def_path}: no DIEAREA")


def drops(path, rail):
    points = []
    with open(path) as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            voltage = float(row["Voltage"])
            drop = SUPPLY - voltage if rail == "VDD" else voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        raise ValueError(f"{path}: no supply pins")
    return points


def colour(fraction):
    """Blue through green and yellow to red over 0 to 1 of the limit."""
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 190, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def panel(points, width, height, limit):
    columns = int(width / BIN_UM) + 1
    rows = int(height / BIN_UM) + 1
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop in points:
        column = min(int(x / BIN_UM), columns - 1)
        row = min(int(y / BIN_UM), rows - 1)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    image = []
    for row in reversed(range(rows)):
        line = [EMPTY if value is None else colour(value / limit) for value in worst[row]]
        scaled = [pixel for pixel in line for _ in range(SCALE)]
        image.extend([scaled] * SCALE)
    return image


def write_png(path, image):
    height = len(image)
    width = len(image[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", required=True)
    parser.add_argument("--vdd", required=True)
    parser.add_argument("--vss", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height = die_size(args.def_path)
    limit = SUPPLY * LIMIT_PCT / 100.0
    rails = {"VDD": drops(args.vdd, "VDD"), "VSS": drops(args.vss, "VSS")}
    worst = {rail: max(drop for _, _, drop in points) for rail, points in rails.items()}
    full_scale = max(limit, *worst.values())
    panels = {rail: panel(points, width, height, full_scale) for rail, points in rails.items()}

    # VDD drop and VSS rise side by side over a colour bar from 0 to the limit
    gap = [EMPTY] * 12
    image = [left + gap + right for left, right in zip(panels["VDD"], panels["VSS"])]
    bar_width = len(image[0])
    bar = [colour(column / (bar_width - 1)) for column in range(bar_width)]
    tick = min(int(limit / full_scale * (bar_width - 1)), bar_width - 2)
    marked = [(0, 0, 0) if column in (tick, tick + 1) else (255, 255, 255) for column in range(bar_width)]
    image.extend([marked] * 6)
    image.extend([bar] * 14)
    write_png(args.out, image)

    caption = (f"{args.title}: VDD drop {1e3 * worst['VDD']:.1f} mV (left), VSS rise {1e3 * worst['VSS']:.1f} mV "
               f"(right); colour 0 to {1e3 * full_scale:.0f} mV, mark at the {1e3 * limit:.0f} mV limit "
               f"({LIMIT_PCT:.0f}% of {SUPPLY} V)")
    print(f"ir map: {args.out}: {caption}")

    # caption above the picture, if magick is installed
    converter = shutil.which("magick")
    if converter:
        subprocess.run([converter, args.out, "-background", "white", "-gravity", "north", "-splice", "0x22",
                        "-pointsize", "13", "-annotate", "+0+4", caption, args.out], check=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, subprocess.CalledProcessError) as error:
        print(f"FAULT: {error}")
        sys.exit(1)
