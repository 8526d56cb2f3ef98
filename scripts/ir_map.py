#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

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
    ",": ["00000", "00000", "00000", "00000", "01100", "00100", "01000"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
    " ": ["00000"] * 7,
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "C": ["01110", "10001", "10000", "10000", "10000", "10001", "01110"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "I": ["01110", "00100", "00100", "00100", "00100", "00100", "01110"],
    "K": ["10001", "10010", "10100", "11000", "10100", "10010", "10001"],
    "L": ["10000", "10000", "10000", "10000", "10000", "10000", "11111"],
    "N": ["10001", "11001", "10101", "10011", "10001", "10001", "10001"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "P": ["11110", "10001", "10001", "11110", "10000", "10000", "10000"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "U": ["10001", "10001", "10001", "10001", "10001", "10001", "01110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "W": ["10001", "10001", "10001", "10101", "10101", "10101", "01010"],
    "X": ["10001", "10001", "01010", "00100", "01010", "10001", "10001"],
    "Y": ["10001", "10001", "01010", "00100", "00100", "00100", "00100"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "u": ["00000", "00000", "10001", "10001", "10001", "10011", "01101"],
}

# blue through green and yellow to red
RAMP = [(48, 18, 59), (40, 120, 240), (30, 200, 160), (170, 230, 50), (250, 180, 40), (200, 30, 20)]


def fail(message):
    print(f"ir_map: {message}")
    print("IR MAP FAIL")
    sys.exit(1)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(RAMP) - 1)
    index = min(int(fraction), len(RAMP) - 2)
    part = fraction - index
    low, high = RAMP[index], RAMP[index + 1]
    return tuple(round(a + (b - a) * part) for a, b in zip(low, high))


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(self, x0, y0, x1, y1, rgb):
        x0, x1 = max(0, x0), min(self.width, x1)
        if x1 <= x0:
            return
        span = bytes(rgb) * (x1 - x0)
        for y in range(max(0, y0), min(self.height, y1)):
            start = (y * self.width + x0) * 3
            self.pixels[start:start + len(span)] = span

    def frame(self, x0, y0, x1, y1, rgb):
        self.fill(x0, y0, x1, y0 + 1, rgb)
        self.fill(x0, y1 - 1, x1, y1, rgb)
        self.fill(x0, y0, x0 + 1, y1, rgb)
        self.fill(x1 - 1, y0, x1, y1, rgb)

    def text(self, x, y, string, scale=2, rgb=(0, 0, 0)):
        for char in string:
            glyph = GLYPHS.get(char) or GLYPHS.get(char.upper())
            if glyph is None:
                fail(f"no glyph for '{char}'")
            for row, bits in enumerate(glyph):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.fill(x + column * scale, y + row * scale, x + (column + 1) * scale,
                                  y + (row + 1) * scale, rgb)
            x += 6 * scale

    def save(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[y * self.width * 3:(y + 1) * self.width * 3])
                        for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                         + chunk(b"IEND", b""))


def die_area(config):
    if not config.is_file():
        fail(f"{config} not found")
    match = re.search(r"^export DIE_AREA\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$", config.read_text(), re.M)
    if not match:
        fail(f"no DIE_AREA in {config}")
    return [float(value) for value in match.groups()]


def read_voltages(path):
    if not path.is_file():
        fail(f"{path} not found")
    with path.open(newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header:
            fail(f"{path} is empty")
        names = [name.strip().lower() for name in header]

        def column(*candidates):
            for candidate in candidates:
                if candidate in names:
                    return names.index(candidate)
            fail(f"{path} has no {candidates[0]} column in its header: {','.join(header)}")

        x_column = column("x location", "x", "x_um")
        y_column = column("y location", "y", "y_um")
        v_column = column("voltage", "v", "voltage_v")
        points = []
        for number, row in enumerate(rows, start=2):
            try:
                points.append((float(row[x_column]), float(row[y_column]), float(row[v_column])))
            except (ValueError, IndexError):
                fail(f"{path} line {number} is not x, y and voltage: {','.join(row)}")
    if not points:
        fail(f"{path} has no data rows")
    return points


def draw(rail, points, supply, die, picture, bin_um, pixels_per_um):
    die_x0, die_y0, die_x1, die_y1 = die
    ground = rail.upper().startswith("VSS")
    drops = []
    for x, y, volts in points:
        if not (die_x0 <= x <= die_x1 and die_y0 <= y <= die_y1):
            fail(f"{rail} point ({x}, {y}) lies outside the die")
        if not (-0.5 * supply <= volts <= 1.5 * supply):
            fail(f"{rail} voltage {volts} at ({x}, {y}) is not in volts near a {supply} V supply")
        drops.append(1e3 * (volts if ground else supply - volts))

    worst = max(range(len(points)), key=lambda i: drops[i])
    worst_x, worst_y, _ = points[worst]
    worst_drop = drops[worst]
    top = worst_drop if worst_drop > 0 else 1.0

    columns = int((die_x1 - die_x0) / bin_um) + 1
    rows = int((die_y1 - die_y0) / bin_um) + 1
    binned = {}
    for (x, y, _), drop in zip(points, drops):
        key = (int((x - die_x0) / bin_um), int((y - die_y0) / bin_um))
        binned[key] = max(binned.get(key, drop), drop)

    cell = max(1, round(bin_um * pixels_per_um))
    map_width, map_height = columns * cell, rows * cell
    left, upper = 20, 50
    bar_x = left + map_width + 24
    canvas = Canvas(bar_x + 30 + 90, upper + map_height + 60)
    canvas.text(left, 14, f"{rail} STATIC DROP (mV)", scale=3)

    canvas.fill(left, upper, left + map_width, upper + map_height, (225, 225, 225))
    for (column, row), drop in binned.items():
        x = left + column * cell
        y = upper + (rows - 1 - row) * cell
        canvas.fill(x, y, x + cell, y + cell, colour(drop / top))
    canvas.frame(left - 1, upper - 1, left + map_width + 1, upper + map_height + 1, (0, 0, 0))

    # worst point as a black ring and cross on white
    centre_x = left + int((worst_x - die_x0) / bin_um) * cell + cell // 2
    centre_y = upper + (rows - 1 - int((worst_y - die_y0) / bin_um)) * cell + cell // 2
    for radius, rgb in ((9, (255, 255, 255)), (7, (0, 0, 0))):
        for step in range(-radius, radius + 1):
            for dx, dy in ((step, -radius), (step, radius), (-radius, step), (radius, step)):
                canvas.fill(centre_x + dx - 1, centre_y + dy - 1, centre_x + dx + 1, centre_y + dy + 1, rgb)
    canvas.fill(centre_x - 12, centre_y, centre_x + 13, centre_y + 1, (0, 0, 0))
    canvas.fill(centre_x, centre_y - 12, centre_x + 1, centre_y + 13, (0, 0, 0))
    canvas.text(left, upper + map_height + 14,
                f"WORST {worst_drop:.2f} mV AT {worst_x:.1f}, {worst_y:.1f} um", scale=2)

    # scale
    for y in range(map_height):
        canvas.fill(bar_x, upper + y, bar_x + 30, upper + y + 1, colour(1.0 - y / max(1, map_height - 1)))
    canvas.frame(bar_x - 1, upper - 1, bar_x + 31, upper + map_height + 1, (0, 0, 0))
    for tick in range(5):
        value = top * tick / 4
        y = upper + map_height - 1 - round((map_height - 1) * tick / 4)
        canvas.fill(bar_x + 30, y, bar_x + 36, y + 1, (0, 0, 0))
        canvas.text(bar_x + 40, y - 7, f"{value:.2f}", scale=2)

    picture.parent.mkdir(parents=True, exist_ok=True)
    canvas.save(picture)
    mean = sum(drops) / len(drops)
    print(f"FIGURE ir_map_{rail}_points {len(points)}")
    print(f"FIGURE ir_map_{rail}_worst_drop_mv {worst_drop:.3f}")
    print(f"FIGURE ir_map_{rail}_worst_x_um {worst_x:.3f}")
    print(f"FIGURE ir_map_{rail}_worst_y_um {worst_y:.3f}")
    print(f"FIGURE ir_map_{rail}_mean_drop_mv {mean:.3f}")
    print(f"{rail}: {picture}")


def main():
    parser = argparse.ArgumentParser(description="Pictures of the static drop on each rail over the die.")
    parser.add_argument("--ir", type=Path, default=ROOT / "build" / "signoff" / "barasat_sq" / "ir",
                        help="folder with NET.voltage.csv for each rail")
    parser.add_argument("--out", type=Path, default=ROOT / "runs", help="folder for ir_NET.png")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.70, help="supply in volts at the power corner")
    parser.add_argument("--config", type=Path, default=ROOT / "flow" / "config.mk", help="flow settings with DIE_AREA")
    parser.add_argument("--bin", type=float, default=2.0, help="square over which the worst drop is shown, in um")
    args = parser.parse_args()

    die = die_area(args.config)
    for rail in args.rails:
        points = read_voltages(args.ir / f"{rail}.voltage.csv")
        draw(rail, points, args.supply, die, args.out / f"ir_{rail}.png", args.bin, 2.0)
    print("IR MAP PASS")


if __name__ == "__main__":
    main()
