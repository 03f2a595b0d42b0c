#!/usr/bin/env python3
# =============================================================================
# ir_map.py
# PNG map of static IR drop from sign-off's voltages
# =============================================================================

# Sign-off reports a hardened block as one pin, so it is drawn as a larger
# square. Drops beyond the limit are black.

import argparse
import csv
import struct
import zlib
from pathlib import Path


def drops(path, net, supply):
    """(x, y, drop in mV, instance) of every pin in one voltage file."""
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            points.append((float(row["X location"]), float(row["Y location"]),
                           1000.0 * drop, row["Instance"]))
    return points


def colour(drop, limit):
    if drop is None:
        return (255, 255, 255)
    share = drop / limit
    if share > 1.0:
        return (0, 0, 0)
    # Yellow at no drop to red at the limit
    return (255, int(230 * (1.0 - share)), int(80 * (1.0 - share)))


def png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width]
                                   for value in pixel) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_folder", type=Path, help="sign-off's ir folder")
    parser.add_argument("output", type=Path)
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=1.5)
    parser.add_argument("--bin", type=float, default=1.0, help="um per pixel")
    parser.add_argument("--block", default="u_phy", help="name prefix of hardened blocks")
    arguments = parser.parse_args()

    limit = arguments.supply * arguments.limit_pct * 10.0
    columns = int(arguments.die[0] / arguments.bin) + 1
    rows = int(arguments.die[1] / arguments.bin) + 1
    gap = 4
    width = 2 * columns + gap
    pixels = [(255, 255, 255)] * (width * rows)

    for panel, net in enumerate(("VDD", "VSS")):
        worst = {}
        for x, y, drop, instance in drops(arguments.ir_folder / f"{net}.voltage.csv",
                                          net, arguments.supply):
            reach = 3 if instance.startswith(arguments.block) and "_" not in instance[len(arguments.block):] else 0
            column, row = int(x / arguments.bin), int(y / arguments.bin)
            for i in range(column - reach, column + reach + 1):
                for j in range(row - reach, row + reach + 1):
                    if 0 <= i < columns and 0 <= j < rows:
                        worst[(i, j)] = max(worst.get((i, j), drop), drop)
        left = panel * (columns + gap)
        for (i, j), drop in worst.items():
            pixels[(rows - 1 - j) * width + left + i] = colour(drop, limit)
        for j in range(rows):
            for edge in (left - 1, left + columns):
                if 0 <= edge < width:
                    pixels[j * width + edge] = (120, 120, 120)

    png(arguments.output, pixels, width, rows)


if __name__ == "__main__":
    main()
