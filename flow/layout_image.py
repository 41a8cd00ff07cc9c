# radar_detector layout picture
# Reads a DEF's die, components and pins, and draws each placed cell coloured by its unit.
import re
import struct
import sys
import zlib

import numpy as np

arguments = sys.argv[1:]
marked = set()
if "--mark" in arguments:
    at = arguments.index("--mark")
    marked = set(open(arguments[at + 1]).read().split())
    del arguments[at:at + 2]
def_path, png_path = arguments[0], arguments[1]
lef_paths = arguments[2:]
scale = 4.0  # pixels per um

units = [
    ("u_array", (70, 110, 200)),
    ("u_front_end", (230, 150, 40)),
    ("u_ingress", (230, 200, 40)),
    ("u_prefix", (60, 170, 90)),
    ("u_classifier", (190, 70, 160)),
    ("u_report", (150, 60, 200)),
    ("u_capture", (200, 60, 60)),
    ("u_reg", (110, 110, 110)),
]
macro_colour = (40, 40, 40)
other_colour = (170, 170, 170)
spare_colour = (0, 0, 0)
marked_colour = (255, 0, 0)

# Read the DEF
text = open(def_path).read()
units_per_um = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
print(f"layout image: reading {def_path}")

# Read cell and macro sizes from the LEF files named on the command line
sizes = {}
for lef_path in lef_paths:
    for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", open(lef_path).read(), re.S | re.M):
        sizes[name] = (float(width), float(height))

width_px = int((die[2] - die[0]) / units_per_um * scale) + 1
height_px = int((die[3] - die[1]) / units_per_um * scale) + 1
image = np.full((height_px, width_px, 3), 255, dtype=np.uint8)

# Draw the cells, macros last
pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
macros = []
spares = {}
used = []
drawn = 0
for name, master, x, y, orientation in pattern.findall(components):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orientation in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    box = (int(x) / units_per_um, int(y) / units_per_um, width, height)
    if master.startswith("fakeram"):
        macros.append(box)
        continue
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    if name in marked:
        used.append(box)
        continue
    if name.startswith("spare_"):
        spares.setdefault(name.split("_")[1], []).append(box)
        continue
    colour = next((rgb for word, rgb in units if name.lstrip("\\").startswith(word)), other_colour)
    x0 = int(box[0] * scale)
    y0 = int(box[1] * scale)
    x1 = max(x0 + 1, int((box[0] + box[2]) * scale))
    y1 = max(y0 + 1, int((box[1] + box[3]) * scale))
    image[height_px - y1:height_px - y0, x0:x1] = colour
    drawn += 1
for box in macros:
    x0, y0 = int(box[0] * scale), int(box[1] * scale)
    x1, y1 = int((box[0] + box[2]) * scale), int((box[1] + box[3]) * scale)
    image[height_px - y1:height_px - y0, x0:x1] = macro_colour
    image[height_px - y1 + 2:height_px - y0 - 2, x0 + 2:x1 - 2] = (120, 120, 120)

# Draw the spare clusters in black, each inside a frame 2 um wider
for boxes in spares.values():
    for box in boxes:
        x0, y0 = int(box[0] * scale), int(box[1] * scale)
        x1, y1 = max(x0 + 1, int((box[0] + box[2]) * scale)), max(y0 + 1, int((box[1] + box[3]) * scale))
        image[height_px - y1:height_px - y0, x0:x1] = spare_colour
    x0 = max(0, int((min(box[0] for box in boxes) - 2) * scale))
    y0 = max(0, int((min(box[1] for box in boxes) - 2) * scale))
    x1 = min(width_px - 1, int((max(box[0] + box[2] for box in boxes) + 2) * scale))
    y1 = min(height_px - 1, int((max(box[1] + box[3] for box in boxes) + 2) * scale))
    image[height_px - y1, x0:x1] = spare_colour
    image[height_px - y0 - 1, x0:x1] = spare_colour
    image[height_px - y1:height_px - y0, x0] = spare_colour
    image[height_px - y1:height_px - y0, x1] = spare_colour
# Draw the marked cells in red, each inside a red frame 6 um wider
for box in used:
    x0 = max(0, int((box[0] - 3) * scale))
    y0 = max(0, int((box[1] - 3) * scale))
    x1 = min(width_px - 1, int((box[0] + box[2] + 3) * scale))
    y1 = min(height_px - 1, int((box[1] + box[3] + 3) * scale))
    image[height_px - y1:height_px - y0, x0:x1] = marked_colour
if marked:
    if len(used) != len(marked):
        print(f"layout image: FAIL {len(marked) - len(used)} marked cells are not in the DEF")
        sys.exit(1)
    print(f"layout image: {len(used)} marked cells")
print(f"layout image: {drawn} cells, {len(macros)} macros, {sum(len(boxes) for boxes in spares.values())} spares in {len(spares)} clusters")

# Write the PNG
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height_px))
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
open(png_path, "wb").write(png)
print(f"layout image: wrote {png_path}")
