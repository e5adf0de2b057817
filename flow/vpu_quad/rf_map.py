# Quad placement and global-route congestion, register-file cells marked
#
#   openroad -python -exit flow/vpu_quad/rf_map.py ODB CONGESTION_REPORT PNG
#
# A report of "-" draws the placement alone.
# Draws every standard cell (grey), each PE's register file in its own colour
# and the global router's overflowed tiles (red outline, horizontal; blue,
# vertical), and prints the register-file cells that lie in overflowed tiles.
import re
import struct
import sys
import zlib

import odb

odb_path, report_path, png_path = sys.argv[1:4]

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width_um = die.xMax() / dbu
height_um = die.yMax() / dbu

# Tiles over capacity
tiles = []
text = open(report_path).read() if report_path != "-" else ""
for match in re.finditer(
        r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) overflow:(\d+).*?"
        r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S):
    direction = match.group(1)
    box = [float(match.group(i)) for i in range(5, 9)]
    tiles.append((direction, int(match.group(4)), box))
if "violation type" in text and not tiles:
    sys.exit("rf_map: congestion report not parsed")

# Cells by group
pe_pattern = re.compile(r"g_pe\\?\[(\d)\\?\]\.u_pe[./]u_register_file")
groups = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP"):
        continue
    if master.getName().startswith(("sky130_fd_sc_hd__tap", "sky130_fd_sc_hd__decap")):
        continue
    box = inst.getBBox()
    match = pe_pattern.search(inst.getName())
    key = "rf%s" % match.group(1) if match else "other"
    groups.setdefault(key, []).append(
        (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))

# Picture
scale = 800.0 / height_um
columns = int(width_um * scale) + 1
rows = int(height_um * scale) + 1
pixels = [[(255, 255, 255)] * columns for _ in range(rows)]
colours = {"other": (190, 190, 190), "rf0": (230, 140, 0), "rf1": (0, 150, 60),
           "rf2": (150, 60, 200), "rf3": (0, 120, 220)}


def fill(box, colour):
    x0, y0 = int(box[0] * scale), int(box[1] * scale)
    x1, y1 = max(x0 + 1, int(box[2] * scale)), max(y0 + 1, int(box[3] * scale))
    for y in range(max(0, y0), min(rows, y1)):
        row = pixels[rows - 1 - y]
        for x in range(max(0, x0), min(columns, x1)):
            row[x] = colour


def outline(box, colour):
    x0, y0 = int(box[0] * scale), int(box[1] * scale)
    x1, y1 = min(columns - 1, int(box[2] * scale)), min(rows - 1, int(box[3] * scale))
    for x in range(x0, x1 + 1):
        pixels[rows - 1 - y0][x] = colour
        pixels[rows - 1 - y1][x] = colour
    for y in range(y0, y1 + 1):
        pixels[rows - 1 - y][x0] = colour
        pixels[rows - 1 - y][x1] = colour


for key in ["other", "rf0", "rf1", "rf2", "rf3"]:
    for box in groups.get(key, []):
        fill(box, colours[key])
for direction, overflow, box in tiles:
    outline(box, (220, 0, 0) if direction == "Horizontal" else (0, 0, 220))

raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    return (struct.pack(">I", len(data)) + kind + data
            + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff))


with open(png_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))

# Figures
def centre_inside(cell, box):
    x, y = (cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


total = {"Horizontal": 0, "Vertical": 0}
for direction, overflow, box in tiles:
    total[direction] = total.get(direction, 0) + overflow
print("rf_map: die %.1f x %.1f um, %d tiles over capacity, overflow horizontal %d, vertical %d"
      % (width_um, height_um, len(tiles), total["Horizontal"], total["Vertical"]))
for key in sorted(groups):
    cells = groups[key]
    xs = sorted((c[0] + c[2]) / 2 for c in cells)
    ys = sorted((c[1] + c[3]) / 2 for c in cells)
    hot = sum(1 for c in cells if any(centre_inside(c, t[2]) for t in tiles))
    print("rf_map: %-5s %6d cells, x %.0f..%.0f um, y %.0f..%.0f um (10th to 90th percentile), %d in overflowed tiles"
          % (key, len(cells), xs[len(xs) // 10], xs[9 * len(xs) // 10],
             ys[len(ys) // 10], ys[9 * len(ys) // 10], hot))
