"""Static IR-drop map of bsync from the voltage files of an IR analysis.

usage: python3 runs/ir-map.py VDD.voltage.csv VSS.voltage.csv SUPPLY_V OUT.png

The map shows VDD above VSS, 2 pixels a micron, north up. Each pixel takes the
worst pin voltage in its 0.5 um square, and squares without a supply pin take
their worst neighbour's. Macros stay grey but for a square of 3 by 3 um at
the point where the analysis reports their voltage.
The colour runs from black (no drop) over blue, green and yellow to red at
10% of the supply (70 mV at 0.7 V), with white ticks every 2.5% of the
supply on the bar below each map.
"""

import csv
import struct
import sys
import zlib

import numpy as np

SCALE = 2.0
BAR = 10


def worst_drop(path, supply, ground):
    points = []
    macros = []
    with open(path) as file:
        rows = csv.reader(file)
        next(rows)
        for row in rows:
            volts = float(row[5])
            drop = volts if ground else supply - volts
            points.append((float(row[3]), float(row[4]), drop))
            if "u_macro" in row[0]:
                macros.append(points[-1])
    xy = np.array(points)
    width = int(np.ceil(xy[:, 0].max() * SCALE)) + 2
    height = int(np.ceil(xy[:, 1].max() * SCALE)) + 2
    grid = np.full((height, width), np.nan)
    cols = (xy[:, 0] * SCALE).astype(int)
    rows = (xy[:, 1] * SCALE).astype(int)
    order = np.argsort(xy[:, 2])
    grid[rows[order], cols[order]] = xy[order, 2]

    # Gaps between rails
    for _ in range(3):
        padded = np.pad(grid, 1, constant_values=np.nan)
        around = np.stack([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                           for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        around = np.where(np.isnan(around), -np.inf, around).max(axis=0)
        empty = np.isnan(grid) & np.isfinite(around)
        inside = np.zeros_like(empty)
        inside[1:-1, 1:-1] = True
        grid[empty & inside] = around[empty & inside]

    # Macro pins
    half = int(1.5 * SCALE)
    for x, y, drop in macros:
        col, row = int(x * SCALE), int(y * SCALE)
        grid[max(row - half, 0):row + half + 1, max(col - half, 0):col + half + 1] = drop
    return grid[::-1], xy[:, 2].max()


def colour(fraction):
    stops = np.array([[0, 0, 0], [40, 60, 200], [40, 180, 80], [240, 220, 40], [220, 30, 30]], float)
    position = np.clip(fraction, 0, 1) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    part = (position - low)[..., None]
    return stops[low] * (1 - part) + stops[low + 1] * part


def panel(grid, full_scale, supply):
    image = colour(np.nan_to_num(grid) / full_scale)
    image[np.isnan(grid)] = (128, 128, 128)
    bar = colour(np.linspace(0, 1, grid.shape[1]))[None, :, :].repeat(BAR, axis=0)
    tick = 0.025 * supply
    for value in np.arange(tick, full_scale, tick):
        bar[:, int(value / full_scale * (grid.shape[1] - 1))] = 255
    gap = np.full((4, grid.shape[1], 3), 255.0)
    return np.concatenate([image, gap, bar, gap])


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


vdd_file, vss_file, supply, png_file = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
full_scale = supply / 10
vdd, vdd_worst = worst_drop(vdd_file, supply, False)
vss, vss_worst = worst_drop(vss_file, supply, True)
width = max(vdd.shape[1], vss.shape[1])
panels = [panel(grid, full_scale, supply) for grid in (vdd, vss)]
panels = [np.pad(p, ((0, 0), (0, width - p.shape[1]), (0, 0)), constant_values=255) for p in panels]
write_png(png_file, np.concatenate(panels))
print(f"ir-map: worst drop VDD {vdd_worst * 1e3:.1f} mV, VSS {vss_worst * 1e3:.1f} mV, "
      f"full scale {full_scale * 1e3:.0f} mV")
