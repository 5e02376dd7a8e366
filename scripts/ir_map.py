#!/usr/bin/env python3
# ============================================================================
# ir_map.py -- PNG map of static drop from a voltage file
# ============================================================================
# $PYTHON_EXE scripts/ir_map.py VOLTAGE_CSV PNG [--label TEXT] [--supply VOLTS]
#   [--factor SCALE] [--note TEXT]
# The voltage file is the solver's, as sign-off and scripts/ir_shift.tcl write
# it: Instance,Terminal,Layer,X location,Y location,Voltage
import argparse
import csv
import struct
import zlib
from pathlib import Path

import numpy
import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("voltages")
parser.add_argument("png")
parser.add_argument("--label", default="")
parser.add_argument("--supply", type=float, default=0.70)
parser.add_argument("--net", default="")
parser.add_argument("--factor", type=float, default=1.0, help="power scale on the solved drops")
parser.add_argument("--note", default="", help="line naming the workload and its power")
parser.add_argument("--pitch", type=float, default=1.0, help="um a map cell")
parser.add_argument("--scale", type=int, default=4, help="pixels a map cell")
arguments = parser.parse_args()

# ---- Drops -------------------------------------------------------------------
net = arguments.net or Path(arguments.voltages).name.split(".")[0]
ground = net.upper().startswith(("VSS", "GND"))
rail = 0.0 if ground else arguments.supply

if not Path(arguments.voltages).is_file():
    raise SystemExit(f"{arguments.voltages}: no such file, so the drop analysis has not run")
xs, ys, drops, names = [], [], [], []
with open(arguments.voltages) as stream:
    for row in csv.DictReader(stream):
        xs.append(float(row["X location"]))
        ys.append(float(row["Y location"]))
        drops.append(abs(float(row["Voltage"]) - rail))
        names.append(row["Instance"].replace("\\", ""))
if not drops:
    raise SystemExit(f"{arguments.voltages}: no voltages")
xs, ys, drops = numpy.array(xs), numpy.array(ys), numpy.array(drops)

# Static drop is linear in current, so a map solved at one power is scaled to another
drops = drops * arguments.factor

worst = int(numpy.argmax(drops))
worst_mv = 1e3 * drops[worst]
worst_pct = 100.0 * drops[worst] / arguments.supply
headline = f"{net} {arguments.label} worst {worst_mv:.2f} mV, {worst_pct:.2f}% of {arguments.supply:g} V".replace("  ", " ")
place = f"at {names[worst]} ({xs[worst]:g}, {ys[worst]:g})"
source = f"file {arguments.voltages}"
summary = f"{headline} {place}"
print(summary)
print(source)
if arguments.note:
    print(arguments.note)

# ---- Map cells ---------------------------------------------------------------
# Each cell shows the worst drop of the pins inside it
pitch = arguments.pitch
columns = int(numpy.ceil(xs.max() / pitch)) + 1
rows = int(numpy.ceil(ys.max() / pitch)) + 1
column = numpy.clip((xs / pitch).astype(int), 0, columns - 1)
row = numpy.clip((ys / pitch).astype(int), 0, rows - 1)
cells = numpy.full((rows, columns), -1.0)
numpy.maximum.at(cells, (row, column), drops)

# ---- Colours -----------------------------------------------------------------
# Dark blue for no drop to dark red at the worst, grey where there is no pin
stops = numpy.array([
    [0.00, 20, 30, 110],
    [0.25, 30, 120, 220],
    [0.50, 60, 200, 120],
    [0.75, 250, 210, 40],
    [1.00, 190, 20, 20],
])
empty = numpy.array([70, 70, 70], dtype=numpy.uint8)


def colour(values):
    share = numpy.clip(values / max(drops.max(), 1e-12), 0.0, 1.0)
    return numpy.stack([numpy.interp(share, stops[:, 0], stops[:, channel]) for channel in (1, 2, 3)],
                       axis=-1).astype(numpy.uint8)


scale = arguments.scale
picture = colour(numpy.maximum(cells, 0.0))
picture[cells < 0] = empty
picture = picture[::-1].repeat(scale, axis=0).repeat(scale, axis=1)

# ---- Text --------------------------------------------------------------------
text_pixels = 16


def text_mask(text):
    generator = kdb.TextGenerator.default_generator()
    region = generator.text(text, 0.001, 1.0)
    box = region.bbox()
    step = max(1, box.height() // (text_pixels - 2))
    width = box.width() // step + 2
    coverage = region.rasterize(kdb.Point(box.left, box.bottom), kdb.Vector(step, step), width, text_pixels)
    return numpy.array(coverage)[::-1] > (step * step) // 2


def paste(canvas, mask, top, left, ink):
    height, width = mask.shape
    width = min(width, canvas.shape[1] - left)
    area = canvas[top:top + height, left:left + width]
    area[mask[:, :width]] = ink


margin = 10
bar_width = 24
legend_width = 150
lines = [text_mask(text) for text in (headline, place, source, arguments.note) if text]
header = len(lines) * (text_pixels + 6) + margin
height = header + picture.shape[0] + margin
width = max(picture.shape[1] + legend_width + 2 * margin, max(line.shape[1] for line in lines) + 2 * margin)
canvas = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
canvas[header:header + picture.shape[0], margin:margin + picture.shape[1]] = picture

black = numpy.array([0, 0, 0], dtype=numpy.uint8)
for index, line in enumerate(lines):
    paste(canvas, line, margin // 2 + index * (text_pixels + 6), margin, black)

# ---- Colour bar --------------------------------------------------------------
bar_left = margin + picture.shape[1] + margin
bar_height = picture.shape[0]
levels = numpy.linspace(drops.max(), 0.0, bar_height)
canvas[header:header + bar_height, bar_left:bar_left + bar_width] = colour(levels)[:, None, :]
for share, top in ((1.0, header), (0.5, header + bar_height // 2 - text_pixels // 2),
                   (0.0, header + bar_height - text_pixels)):
    paste(canvas, text_mask(f"{1e3 * share * drops.max():.2f} mV"), top, bar_left + bar_width + 6, black)


# ---- PNG ---------------------------------------------------------------------
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


scanlines = b"".join(b"\x00" + line.tobytes() for line in canvas)
with open(arguments.png, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"tEXt", b"Title\x00" + summary.encode()))
    stream.write(chunk(b"tEXt", b"Source\x00" + str(arguments.voltages).encode()))
    stream.write(chunk(b"IDAT", zlib.compress(scanlines, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"wrote {arguments.png}")
