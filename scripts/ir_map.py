#!/usr/bin/env python3
"""Static drop map of both rails from a sign-off run's ir/ folder, written as a PNG.

Each pixel shows the worst drop of the cell and macro supply pins under it, VDD on the
left and VSS on the right, on one fixed scale so that maps of different grids compare.
Blue is no drop and red is the limit or more, and the worst pin of each rail is marked
with a white cross. Areas without pins (the macros' insides) stay dark grey.
"""

import argparse
import csv
import os
import struct
import sys
import zlib

import numpy


def read_drops(path, supply, volts):
    xs, ys, drops = [], [], []
    with open(path) as table:
        for row in csv.DictReader(table):
            voltage = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(volts - voltage if supply == "VDD" else voltage)
    if not drops:
        raise SystemExit(f"ir_map: FAIL, no pins in {path}")
    return numpy.array(xs), numpy.array(ys), numpy.array(drops) * 1000.0


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = numpy.array([[30, 60, 200], [0, 190, 220], [40, 200, 60], [240, 220, 30], [220, 30, 30]], float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(numpy.uint8)


def rail_image(xs, ys, drops, width, height, bin_um, zoom, limit_mv):
    columns = numpy.clip((xs / bin_um).astype(int), 0, width - 1)
    rows = numpy.clip(height - 1 - (ys / bin_um).astype(int), 0, height - 1)
    worst = numpy.full((height, width), -1.0)
    numpy.maximum.at(worst, (rows, columns), drops)

    # A bin between two cell rows can hold no pin. It takes its neighbours' worst, while
    # the wide empty areas inside the macros stay empty.
    padded = numpy.pad(worst, 1, constant_values=-1.0)
    neighbours = numpy.max([padded[1 + dr:height + 1 + dr, 1 + dc:width + 1 + dc]
                            for dr in (-1, 0, 1) for dc in (-1, 0, 1)], axis=0)
    worst = numpy.where(worst >= 0, worst, neighbours)

    image = numpy.full((height, width, 3), 60, numpy.uint8)
    covered = worst >= 0
    image[covered] = colour(worst[covered] / limit_mv)
    image = image.repeat(zoom, axis=0).repeat(zoom, axis=1)

    peak = numpy.argmax(drops)
    row, column = rows[peak] * zoom + zoom // 2, columns[peak] * zoom + zoom // 2
    for offset in range(-3 * zoom, 3 * zoom + 1):
        for thick in (-1, 0, 1):
            for r, c in ((row + offset, column + thick), (row + thick, column + offset)):
                if 0 <= r < image.shape[0] and 0 <= c < image.shape[1]:
                    image[r, c] = 255
    return image


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


def write_png(path, image, text):
    height, width, _ = image.shape
    rows = numpy.zeros((height, width * 3 + 1), numpy.uint8)
    rows[:, 1:] = image.reshape(height, width * 3)
    data = (b"\x89PNG\r\n\x1a\n"
            + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
            + chunk(b"tEXt", b"Comment\x00" + text.encode())
            + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9))
            + chunk(b"IEND", b""))
    with open(path, "wb") as output:
        output.write(data)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_folder", help="the ir/ folder of a signoff run")
    parser.add_argument("output")
    parser.add_argument("--die", nargs=2, type=float, default=[200.664, 143.91], metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--bin-um", type=float, default=1.0)
    parser.add_argument("--zoom", type=int, default=3)
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    width = int(arguments.die[0] / arguments.bin_um) + 1
    height = int(arguments.die[1] / arguments.bin_um) + 1
    limit_mv = arguments.volts * arguments.limit_pct * 10.0

    panels = []
    summary = []
    for supply in ("VDD", "VSS"):
        path = os.path.join(arguments.ir_folder, f"{supply}.voltage.csv")
        if not os.path.exists(path):
            raise SystemExit(f"ir_map: FAIL, no {path}")
        xs, ys, drops = read_drops(path, supply, arguments.volts)
        panels.append(rail_image(xs, ys, drops, width, height, arguments.bin_um, arguments.zoom, limit_mv))
        peak = numpy.argmax(drops)
        summary.append(f"{supply} worst {drops[peak]:.1f} mV at ({xs[peak]:.1f}, {ys[peak]:.1f})")

    # colour bar under both panels: 0 to the limit, left to right
    gap = numpy.full((panels[0].shape[0], 12, 3), 255, numpy.uint8)
    top = numpy.concatenate([panels[0], gap, panels[1]], axis=1)
    bar = numpy.full((28, top.shape[1], 3), 255, numpy.uint8)
    bar[8:22, :] = colour(numpy.linspace(0.0, 1.0, top.shape[1]))[None, :, :]
    image = numpy.concatenate([top, bar], axis=0)

    text = (f"Generated by scripts/ir_map.py from {arguments.ir_folder}. {arguments.label} "
            f"Scale 0 to {limit_mv:.0f} mV. " + "; ".join(summary))
    write_png(arguments.output, image, text)
    print("ir_map: " + "; ".join(summary) + f", wrote {arguments.output}")


if __name__ == "__main__":
    sys.exit(main())
