#!/usr/bin/env python3
"""Drop map of one zone of the engine, as a PNG, from the voltage table that sign-off's static IR
analysis writes (Instance,Terminal,Layer,X location,Y location,Voltage; one row per cell pin).

usage: ir_map.py VOLTAGE_CSV NET SUPPLY_V X0 Y0 X1 Y1 OUT.png [BIN_UM] [FULL_SCALE_PERCENT] [ZOOM]

Each pixel is a BIN_UM square (default 0.5 um) coloured by the worst drop of the pins in it,
from blue (no drop) through green and yellow to red at FULL_SCALE_PERCENT (default 1.2%) of the
supply, drawn ZOOM pixels wide (default 3); a square without pins stays white. It prints the worst pins of the zone. Python standard
library only: the PNG is written with zlib.
"""
import csv
import struct
import sys
import zlib


def colour(fraction):
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 180, 80)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = max(0.0, min(1.0, fraction))
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main(argv):
    if len(argv) not in (9, 10, 11, 12):
        sys.exit(__doc__)
    table, net, supply = argv[1], argv[2], float(argv[3])
    x0, y0, x1, y1 = (float(value) for value in argv[4:8])
    out = argv[8]
    step = float(argv[9]) if len(argv) > 9 else 0.5
    full_scale = float(argv[10]) if len(argv) > 10 else 1.2
    zoom = int(argv[11]) if len(argv) > 11 else 3
    if x1 <= x0 or y1 <= y0 or step <= 0 or supply <= 0 or zoom < 1:
        sys.exit("ir_map: empty zone, bin or supply")
    width = int((x1 - x0) / step) + 1
    height = int((y1 - y0) / step) + 1
    worst = {}
    pins = []
    with open(table) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [name.strip() for name in header[:6]] != \
                ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"ir_map: {table} is not a voltage table (header {header})")
        for row in reader:
            if len(row) < 6 or row[1] != net:
                continue
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            if not (x0 <= x <= x1 and y0 <= y <= y1):
                continue
            drop = volts if net == "VSS" else supply - volts
            percent = 100.0 * drop / supply
            pins.append((percent, row[0], x, y))
            key = (int((x - x0) / step), int((y1 - y) / step))
            worst[key] = max(worst.get(key, 0.0), percent)
    if not pins:
        sys.exit(f"ir_map: no {net} pin in the zone {x0},{y0} to {x1},{y1}")
    rows = []
    for j in range(height):
        row = []
        for i in range(width):
            pixel = colour(worst[(i, j)] / full_scale) if (i, j) in worst else (255, 255, 255)
            row.extend(pixel * zoom)
        rows.extend([row] * zoom)
    write_png(out, width * zoom, height * zoom, rows)
    pins.sort(reverse=True)
    print(f"{net} zone {x0}..{x1} x {y0}..{y1} um: {len(pins)} pins, worst {pins[0][0]:.3f}% "
          f"({pins[0][1]} at {pins[0][2]:.2f}, {pins[0][3]:.2f}); map {width} x {height} px, "
          f"{step} um per px, red at {full_scale}%")
    for percent, name, x, y in pins[:5]:
        print(f"  {percent:.3f}%  {name}  {x:.2f} {y:.2f}")


if __name__ == "__main__":
    main(sys.argv)
