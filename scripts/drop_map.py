#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# drop_map.py  picture of a rail's static drop from sign-off's voltage table
# ---------------------------------------------------------------------------
#
# Sign-off's ir check writes the voltage of every instance's supply pin as a
# table (ir/NET.voltage.csv: Instance, Terminal, Layer, X location,
# Y location, Voltage) and draws no map. This script bins the table over the
# die into square cells and writes a PNG in which each cell shows the worst
# drop among the pins inside it, from dark blue (no drop) through green and
# yellow to red (the worst drop of the rail). Cells without a pin are grey.
# It uses only the Python standard library.
#
#   scripts/drop_map.py VOLTAGE_CSV OUT_PNG --rail VDD|VSS --nominal 1.2
#                       --report REPORT_JSON [--bin 10]
#
# The die's size is taken from the same run's report.json (figures
# die_width_um and die_height_um).
# For VDD the drop is nominal - voltage; for VSS it is voltage - 0. The
# script prints the worst drop, its place and the number of pins, and fails
# on a missing or empty table or report, a die size missing, a line it cannot parse, a pin outside the
# die, or a negative drop beyond 1 uV.
# ---------------------------------------------------------------------------

import argparse
import csv
import json
import struct
import sys
import zlib

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Colour ramp: fraction of the worst drop -> RGB
RAMP = [(0.00, (20, 30, 110)), (0.25, (30, 110, 200)), (0.50, (40, 170, 80)),
        (0.75, (240, 210, 40)), (1.00, (220, 30, 30))]
EMPTY = (70, 70, 70)


def colour(frac):
    frac = min(max(frac, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(RAMP, RAMP[1:]):
        if frac <= f1:
            t = (frac - f0) / (f1 - f0)
            return tuple(int(round(a + (b - a) * t)) for a, b in zip(c0, c1))
    return RAMP[-1][1]


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    png = (b"\x89PNG\r\n\x1a\n"
           + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
           + chunk(b"IDAT", zlib.compress(raw, 9))
           + chunk(b"IEND", b""))
    with open(path, "wb") as out:
        out.write(png)


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("csv")
    ap.add_argument("png")
    ap.add_argument("--rail", choices=["VDD", "VSS"], required=True)
    ap.add_argument("--nominal", type=float, required=True, help="supply voltage in V")
    ap.add_argument("--report", required=True, help="report.json of the sign-off run")
    ap.add_argument("--bin", type=float, default=10.0, help="cell size in um")
    args = ap.parse_args()

    try:
        with open(args.report) as handle:
            figures = json.load(handle)["figures"]
        args.die = (float(figures["die_width_um"]), float(figures["die_height_um"]))
    except (OSError, ValueError, KeyError, TypeError) as err:
        sys.exit(f"drop_map: FAIL: no die size in {args.report}: {err!r}")

    width = int(args.die[0] // args.bin) + 1
    height = int(args.die[1] // args.bin) + 1
    worst = [[None] * width for _ in range(height)]
    peak, peak_at, pins = 0.0, None, 0

    try:
        handle = open(args.csv, newline="")
    except OSError as err:
        sys.exit(f"drop_map: FAIL: cannot read {args.csv}: {err}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            sys.exit(f"drop_map: FAIL: {args.csv}: header {header} is not {HEADER}")
        for line, row in enumerate(reader, start=2):
            try:
                inst, _term, _layer, x, y, volt = row
                x, y, volt = float(x), float(y), float(volt)
            except ValueError:
                sys.exit(f"drop_map: FAIL: {args.csv}:{line}: cannot parse {row}")
            if not (0 <= x <= args.die[0] and 0 <= y <= args.die[1]):
                sys.exit(f"drop_map: FAIL: {args.csv}:{line}: {inst} at {x}, {y} lies outside the die")
            drop = args.nominal - volt if args.rail == "VDD" else volt
            if drop < -1e-6:
                sys.exit(f"drop_map: FAIL: {args.csv}:{line}: {inst} has a negative drop of {drop:.6f} V")
            col, row_ = int(x // args.bin), int((args.die[1] - y) // args.bin)
            if worst[row_][col] is None or drop > worst[row_][col]:
                worst[row_][col] = drop
            if drop > peak or peak_at is None:
                peak, peak_at = drop, (inst, x, y)
            pins += 1
    if pins == 0:
        sys.exit(f"drop_map: FAIL: {args.csv} holds no pin")

    rows = []
    for cells in worst:
        row = []
        for drop in cells:
            row.extend(EMPTY if drop is None else colour(drop / peak if peak > 0 else 0.0))
        rows.append(row)
    write_png(args.png, width, height, rows)
    inst, x, y = peak_at
    print(f"drop_map: {args.rail}: {pins} pins, worst drop {peak * 1e3:.2f} mV "
          f"({100 * peak / args.nominal:.3f}%) at {inst} ({x}, {y}); "
          f"{width} x {height} cells of {args.bin:g} um in {args.png}")


if __name__ == "__main__":
    main()
