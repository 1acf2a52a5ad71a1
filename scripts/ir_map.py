import csv
import pathlib
import struct
import sys
import zlib

# ir_map.py IR_FOLDER PREFIX: one PNG a rail, PREFIX_NET.png, from the sign-off
# run's NET.voltage.csv. Each pixel shows the largest drop among the cell pins
# under it, from dark blue (none) through green and yellow to red (the rail's
# worst drop, printed with the file's name). A pixel covers at least 0.5 um,
# about a row pitch, so that it always holds some pins.
folder, prefix = pathlib.Path(sys.argv[1]), sys.argv[2]


def colour(share):
    stops = [(0.0, (20, 30, 110)), (0.33, (30, 170, 90)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return bytes(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return bytes(stops[-1][1])


def write_png(path, width, height, rows):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    raw = b"".join(b"\x00" + row for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


files = sorted(folder.glob("*.voltage.csv"))
if not files:
    sys.exit(f"ir_map: no voltage file in {folder}")
for voltage_file in files:
    net = voltage_file.name.split(".")[0]
    with open(voltage_file) as stream:
        points = [(float(row["X location"]), float(row["Y location"]), float(row["Voltage"]))
                  for row in csv.DictReader(stream) if row["Instance"]]
    if not points:
        sys.exit(f"ir_map: no cell pins in {voltage_file}")
    volts = [point[2] for point in points]
    # The rail's own level is where it is fed: the highest voltage on a
    # supply, the lowest on a ground.
    ground = sum(volts) / len(volts) < 0.5 * max(volts)
    level = min(volts) if ground else max(volts)
    drops = [abs(value - level) for value in volts]
    worst = max(drops) or 1.0
    x_low, x_high = min(point[0] for point in points), max(point[0] for point in points)
    y_low, y_high = min(point[1] for point in points), max(point[1] for point in points)
    scale = 1 / max(0.5, (x_high - x_low) / 800)
    width = round((x_high - x_low) * scale) + 1
    height = round((y_high - y_low) * scale) + 1
    grid = [[-1.0] * width for _ in range(height)]
    for (x, y, _), drop in zip(points, drops):
        column = round((x - x_low) * scale)
        row = height - 1 - round((y - y_low) * scale)
        grid[row][column] = max(grid[row][column], drop)
    rows = [b"".join(colour(value / worst) if value >= 0 else b"\x00\x00\x00" for value in line) for line in grid]
    out = pathlib.Path(f"{prefix}_{net}.png")
    write_png(out, width, height, rows)
    print(f"ir_map: {out} {width}x{height}, worst drop {1e3 * max(drops):.3f} mV on {net}")
