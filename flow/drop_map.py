"""Draws the static drop maps of one sign-off ir run as a PNG, such as doc/images/translator_drop.png."""

import argparse
import csv
import struct
import zlib
from pathlib import Path

import numpy as np

# COLOUR SCALE
# Dark blue at no drop, through green and yellow, to red at the scale's top.
STOPS = np.array([
    [0.00, 20, 30, 110],
    [0.25, 30, 120, 200],
    [0.50, 60, 180, 90],
    [0.75, 240, 210, 50],
    [1.00, 210, 30, 30],
])
EMPTY = (235, 235, 235)
FONT = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", "%": "101001010100101",
    "V": "101101101101010", "D": "110101101101110", "S": "111100111001111", " ": "000000000000000",
    "m": "000000111111101", "-": "000000111000000",
}


def colour(fraction):
    fraction = np.clip(fraction, 0.0, 1.0)
    return np.stack([np.interp(fraction, STOPS[:, 0], STOPS[:, channel]) for channel in (1, 2, 3)], axis=-1)


def read_drop(path, volts, ground):
    xs, ys, drops = [], [], []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(voltage if ground else volts - voltage)
    return np.array(xs), np.array(ys), np.array(drops)


def draw_text(image, text, left, top, scale=2):
    for index, char in enumerate(text):
        bits = FONT.get(char, FONT[" "])
        for row in range(5):
            for col in range(3):
                if bits[row * 3 + col] == "1":
                    y = top + row * scale
                    x = left + (index * 4 + col) * scale
                    image[y:y + scale, x:x + scale] = (0, 0, 0)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="the ir folder of a sign-off run")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--scale-mv", type=float, required=True, help="drop at the top of the colour scale")
    parser.add_argument("--bin", type=float, default=1.5, help="um a pixel across")
    parser.add_argument("--row", type=float, default=0.54, help="um a pixel up, one rail of each net")
    parser.add_argument("--band", nargs=2, type=float, required=True, metavar=("BOTTOM", "TOP"),
                        help="the row of slices, drawn squeezed")
    parser.add_argument("--band-px", type=int, default=24)
    parser.add_argument("--macro-width", type=float, required=True, help="a slice's width, drawn about its point")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # PIXEL GRID
    # Each net has a rail every 0.54 um, where its cells' supply pins lie. One pixel a rail below
    # and above the slices lets a single weak rail show, and the slices are squeezed into a band.
    columns = int(np.ceil(args.die[0] / args.bin))
    below = int(np.ceil(args.band[0] / args.row))
    above = int(np.ceil((args.die[1] - args.band[1]) / args.row))
    rows = below + args.band_px + above

    def pixel_row(y):
        from_bottom = np.where(
            y < args.band[0], y / args.row,
            np.where(y > args.band[1], below + args.band_px + (y - args.band[1]) / args.row,
                     below + (y - args.band[0]) / (args.band[1] - args.band[0]) * args.band_px))
        return np.clip(rows - 1 - np.floor(from_bottom + 1e-6).astype(int), 0, rows - 1)

    panels = []

    # ONE PANEL A RAIL
    # Each pixel shows the worst drop of the pins in it. A slice is one point in the map, and is
    # drawn over its own width.
    half = args.macro_width / 2
    for net, ground in (("VDD", False), ("VSS", True)):
        xs, ys, drops = read_drop(Path(args.ir) / f"{net}.voltage.csv", args.volts, ground)
        worst = np.full((rows, columns), -1.0)
        in_band = (ys >= args.band[0]) & (ys <= args.band[1])
        column = np.clip((xs[~in_band] / args.bin).astype(int), 0, columns - 1)
        np.maximum.at(worst, (pixel_row(ys[~in_band]), column), drops[~in_band] * 1e3)
        for x, drop in zip(xs[in_band], drops[in_band]):
            first = max(int((x - half) / args.bin), 0)
            last = min(int((x + half) / args.bin), columns - 1)
            band = worst[above:above + args.band_px, first:last + 1]
            np.maximum(band, drop * 1e3, out=band)
        panel = colour(worst / args.scale_mv)
        panel[worst < 0] = EMPTY
        panel = np.repeat(panel, 2, axis=0)
        label = np.full((16, columns, 3), 255.0)
        draw_text(label, f"{net} {drops.max() * 1e3:.1f} mV {drops.max() / args.volts * 100:.2f} %", 2, 3)
        panels += [label, panel]

    # SCALE BAR
    bar = np.full((22, columns, 3), 255.0)
    bar[2:10, 2:202] = colour(np.linspace(0.0, 1.0, 200))[None, :, :]
    draw_text(bar, "0", 2, 12)
    draw_text(bar, f"{args.scale_mv:.0f} mV", 180, 12)
    panels.append(bar)
    write_png(args.out, np.concatenate(panels, axis=0))


if __name__ == "__main__":
    main()
