# vpu_top congestion by floorplan region, from the router's heatmap or its congestion report
import collections
import re
import sys

heatmap, boxes_path, dbu = sys.argv[1], sys.argv[2], 1000.0

macros = []
die = None
with open(boxes_path) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        box = [int(value) / dbu for value in corners]
        if kind == "macro":
            macros.append(box)
        elif kind == "die":
            die = box
srams = [box for box in macros if box[2] - box[0] > 600]
quads = [box for box in macros if box[2] - box[0] < 600]
west = sorted((box for box in srams if box[0] < die[2] / 2), key=lambda box: box[1])
east = sorted((box for box in srams if box[0] > die[2] / 2), key=lambda box: box[1])
group = [min(box[0] for box in quads), min(box[1] for box in quads),
         max(box[2] for box in quads), max(box[3] for box in quads)]
south = min(box[1] for box in srams)


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def region(x, y):
    if any(inside(x, y, box) for box in quads):
        return "over the quads"
    if any(inside(x, y, box) for box in srams):
        return "over the SRAMs"
    if y < south:
        return "south strip"
    for column in (west, east):
        if column[0][0] <= x <= column[0][2]:
            return "strip above the columns" if y > column[-1][3] else "SRAM gaps"
    if west[0][2] < x < group[0] or group[2] < x < east[0][0]:
        return "logic channels"
    if inside(x, y, group):
        return "central channels"
    return "strips above and below the quads"


levels = [(100.0, "overflow"), (90.0, "usage90"), (70.0, "usage70"), (50.0, "usage50")]


def tiles(path):
    """Gcells as (x0, y0, x1, y1, usage %, overflow). A congestion report lists only the overflowing ones."""
    text = open(path).read()
    if path.endswith(".rpt"):
        pattern = (r"capacity:(\d+) usage:(\d+) overflow:(\d+)\n\tbbox = "
                   r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
        for capacity, used, overflow, x0, y0, x1, y1 in re.findall(pattern, text):
            value = 100.0 * int(used) / int(capacity) if int(capacity) else 1000.0
            yield float(x0), float(y0), float(x1), float(y1), value, int(overflow)
        return
    for line in text.splitlines():
        try:
            x0, y0, x1, y1, value = map(float, line.split(",")[:5])
        except ValueError:
            continue
        yield x0, y0, x1, y1, value, 0


usage = collections.defaultdict(list)
overflow = collections.Counter()
with open(boxes_path, "a") as boxes:
    for x0, y0, x1, y1, value, excess in tiles(heatmap):
        name = region((x0 + x1) / 2, (y0 + y1) / 2)
        usage[name].append(value)
        overflow[name] += excess
        for limit, kind in levels:
            if value >= limit:
                boxes.write(f"{kind} {round(x0 * dbu)} {round(y0 * dbu)} {round(x1 * dbu)} {round(y1 * dbu)}\n")
                break

print(f"{'Region':34s} {'tiles':>6s} {'>= 90%':>7s} {'> 100%':>7s} {'overflow':>9s}")
for name in sorted(usage):
    values = usage[name]
    print(f"{name:34s} {len(values):6d} {sum(value >= 90 for value in values):7d} "
          f"{sum(value > 100 for value in values):7d} {overflow[name]:9d}")
