#!/usr/bin/env python3
"""What each pin of a hardened block brings to a net of its parent, by layer.

Usage: antenna_pins.py GDS LEF TECH_LEF OUT_TSV

For each signal pin of the block's abstract LEF and each metal layer L at or
above the pin's layer, the conductor that holds the pin when the block's
metal up to L is drawn (as scripts/antenna_gds.py builds it) gives: the side
area of its L shapes, the area of its gates and the area of its source and
drain diffusion. A parent's wire that reaches the pin on L or above joins
this conductor, so for the parent's antenna check on L the pin counts as
that much metal, gate and diffusion. Below the pin's layer the block adds
nothing.

One row per pin and layer: pin, direction, layer, side_um2, gate_um2, diff_um2.
"""
import sys

import klayout.db as db

sys.path.insert(0, __import__("os").path.dirname(__file__))
from antenna_gds import STACK, build, read_rules, fail  # noqa: E402

gds_path, lef_path, tech_lef, out_path = sys.argv[1:5]
rules = read_rules(tech_lef)

# Pins of the LEF: name, direction, the first rectangle of each layer
pins = []
pin = None
layer = None
scale = 1.0
with open(lef_path) as f:
    for line in f:
        t = line.replace(";", " ").split()
        if not t:
            continue
        if t[0] == "PIN":
            pin = {"name": t[1], "dir": "", "use": "SIGNAL", "rects": []}
        elif pin is not None and t[0] == "DIRECTION":
            pin["dir"] = t[1]
        elif pin is not None and t[0] == "USE":
            pin["use"] = t[1]
        elif pin is not None and t[0] == "LAYER":
            layer = t[1]
        elif pin is not None and t[0] == "RECT" and layer:
            pin["rects"].append((layer, [float(v) for v in t[1:5]]))
        elif pin is not None and t[0] == "END" and len(t) > 1 and t[1] == pin["name"]:
            if pin["use"] == "SIGNAL" and pin["rects"]:
                pins.append(pin)
            pin = None
if not pins:
    fail("no signal pins in " + lef_path)

order = [n for n, _ in STACK]
ly = db.Layout()
ly.read(gds_path)
tops = ly.top_cells()
if len(tops) != 1:
    fail("%d top cells in %s" % (len(tops), gds_path))
top = tops[0]

rows = []
for name in order:
    if not any(r[0] == name for p in pins for r in p["rects"]) and order.index(name) < min(
            order.index(r[0]) for p in pins for r in p["rects"]):
        continue
    l2n, gate, sd, tap, metals = build(ly, top, name)
    for p in pins:
        rect = [r for r in p["rects"] if r[0] in metals]
        if not rect:
            continue
        pin_layer, (x0, y0, x1, y1) = rect[0]
        centre = db.Point(int(round((x0 + x1) / 2 / ly.dbu)), int(round((y0 + y1) / 2 / ly.dbu)))
        net = l2n.probe_net(metals[pin_layer], centre)
        if net is None:
            fail("pin %s: no %s shape at its centre" % (p["name"], pin_layer))
        m = l2n.shapes_of_net(net, metals[name], True)
        m.merge()
        g = l2n.shapes_of_net(net, gate, True)
        g.merge()
        d = l2n.shapes_of_net(net, sd, True)
        d.merge()
        side = m.perimeter() * ly.dbu * rules[name]["thickness"]
        rows.append((p["name"], p["dir"], name, side, g.area() * ly.dbu ** 2, d.area() * ly.dbu ** 2))
    print("antenna_pins: %s done" % name, file=sys.stderr)

with open(out_path, "w") as f:
    f.write("pin\tdirection\tlayer\tside_um2\tgate_um2\tdiff_um2\n")
    for r in rows:
        f.write("%s\t%s\t%s\t%.2f\t%.4f\t%.4f\n" % r)
print("antenna_pins: %d pins, %d rows" % (len(pins), len(rows)))
