#!/usr/bin/env python3
"""Process-antenna check on a finished GDS, macros' own metal and gates included.

check_antennas in OpenROAD reads the routed database, where a hardened block or
an SRAM is only its LEF abstract: the metal and the gates inside it, and which
metal joins its drivers and diodes to a pin, are not seen. This check reads the
merged GDS instead, every cell and macro flattened into one connectivity, and
applies the technology LEF's side-area rule to each metal layer and its
area rule to each contact and via layer in turn:

  For metal layer L, the conductors are the gates, poly, diffusion and every
  layer from li1 up to L with the contacts and vias between them (not the via
  above L, nor any metal above it). For each conductor that holds a gate:
    ratio = (perimeter of its L shapes x L's THICKNESS) / (area of its gates)
    limit = L's ANTENNADIFFSIDEAREARATIO PWL at the area of the source and
            drain diffusion on the same conductor
  and the conductor fails when ratio > limit.

  For a cut layer V (mcon, via, via2, via3, via4), the conductors are the
  layers up to the metal below V and V itself (not the metal above V):
    ratio = (area of its V shapes) / (area of its gates)
    limit = V's ANTENNADIFFAREARATIO PWL at the source and drain diffusion
            on the same conductor

A conductor that holds a well tap (tap under a contact) is a supply net, whose
gates are ties, and is not judged, as check_antennas judges no supply net.

So a driver or a diode protects a gate on layer L only if metal up to L joins
them. Gates are poly over diff; source and drain diffusion is diff outside poly.
A metal is its drawing and its pin shapes together (a hardened block's pin may
stand on the pin purpose alone. A cut's area is its merged shapes' area.

Usage: antenna_gds.py GDS TECH_LEF OUT_TSV [--layers li1,met1,...] [--jobs N] [--list-above F]

OUT_TSV gets one row per failing conductor and layer: layer, ratio, limit,
gate and diffusion area (um2), side area (um2; on a cut layer the cut's
area), the gates' centres (x:y,...) and the bounding box of the conductor's
L shapes, all in um. With
--list-above F (default 1) it also lists conductors over F times their limit,
for a view of the margins. The script exits 1 when any conductor fails, 0 when
none does, and 2 when it cannot run.
"""

import argparse
import multiprocessing
import os
import re
import sys
import time

import klayout.db as db

# sky130 GDS layer numbers (drawing purpose)
GDS = {
    "diff": (65, 20), "tap": (65, 44), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20), "mcon": (67, 44),
    "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44), "met3": (70, 20),
    "via3": (70, 44), "met4": (71, 20), "via4": (71, 44), "met5": (72, 20),
}
# Metal layers bottom-up, each with the cut that joins it to the one below
STACK = [("li1", "licon"), ("met1", "mcon"), ("met2", "via"), ("met3", "via2"),
         ("met4", "via3"), ("met5", "via4")]
# Cut layers with an area rule, each with the metal below it
CUTS = [("mcon", "li1"), ("via", "met1"), ("via2", "met2"), ("via3", "met3"), ("via4", "met4")]
# The order in which layers are checked and reported
ORDER = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]


def fail(msg):
    print("antenna_gds: " + msg, file=sys.stderr)
    sys.exit(2)


def read_rules(tech_lef):
    """THICKNESS and side-area PWL of each metal, area PWL of each cut."""
    rules = {}
    layer = None
    with open(tech_lef) as f:
        for line in f:
            t = line.split()
            if not t:
                continue
            if t[0] == "LAYER" and len(t) == 2:
                layer = t[1]
            elif t[0] == "END" and len(t) == 2 and t[1] == layer:
                layer = None
            elif layer and t[0] == "THICKNESS":
                rules.setdefault(layer, {})["thickness"] = float(t[1])
            elif layer and t[0] == "ANTENNADIFFSIDEAREARATIO" and "PWL" in t:
                pts = [(float(a), float(b)) for a, b in re.findall(r"\(\s*([-\d.eE+]+)\s+([-\d.eE+]+)\s*\)", line)]
                rules.setdefault(layer, {})["pwl"] = pts
            elif layer and t[0] == "ANTENNADIFFAREARATIO" and "PWL" in t:
                pts = [(float(a), float(b)) for a, b in re.findall(r"\(\s*([-\d.eE+]+)\s+([-\d.eE+]+)\s*\)", line)]
                rules.setdefault(layer, {})["pwl"] = pts
                rules[layer]["cut"] = True
    for name, _ in STACK:
        r = rules.get(name, {})
        if "thickness" not in r or len(r.get("pwl", [])) < 2:
            fail("no THICKNESS or ANTENNADIFFSIDEAREARATIO PWL for %s in %s" % (name, tech_lef))
    for name, _ in CUTS:
        r = rules.get(name, {})
        if not r.get("cut") or len(r.get("pwl", [])) < 2:
            fail("no ANTENNADIFFAREARATIO PWL for %s in %s" % (name, tech_lef))
    return rules


def pwl_expr(pts):
    """An expression for the PWL at the diffusion area d (flat beyond its ends)."""
    expr = "%r" % pts[-1][1]
    for (x0, y0), (x1, y1) in reversed(list(zip(pts, pts[1:]))):
        slope = (y1 - y0) / (x1 - x0) if x1 > x0 else 0.0
        expr = "(d <= %r ? %r + (d - %r) * %r : %s)" % (x1, y0, x0, slope, expr)
    return "(d <= %r ? %r : %s)" % (pts[0][0], pts[0][1], expr)


def build(ly, top, upto, cut_above=None):
    """Connectivity of the layers up to metal 'upto', as the check uses it.

    With cut_above, the cut layer above 'upto' is joined to it as well and
    returned among the regions under its own name.

    Returns the LayoutToNetlist (extracted), the gate, source-drain and tap
    regions, and the metal regions by name. A metal is its drawing and its pin
    shapes together: a block's pins may stand on the pin purpose alone.
    """
    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(ly, top, []))
    l2n.threads = 1
    layers = {}
    for key in ["diff", "tap", "poly", "licon"]:
        layers[key] = l2n.make_layer(ly.layer(*GDS[key]), key)
    gate = layers["poly"] & layers["diff"]
    sd = layers["diff"] - layers["poly"]
    l2n.register(gate, "gate")
    l2n.register(sd, "sd")
    l2n.connect(layers["poly"])
    l2n.connect(sd)
    l2n.connect(gate, layers["poly"])
    l2n.connect(layers["poly"], layers["licon"])
    l2n.connect(sd, layers["licon"])
    l2n.connect(layers["tap"], layers["licon"])
    below = layers["licon"]
    metals = {}
    for metal_name, cut_name in STACK:
        if metal_name != "li1":
            cut = l2n.make_layer(ly.layer(*GDS[cut_name]), cut_name)
            l2n.connect(below, cut)
            below = cut
        number, _ = GDS[metal_name]
        metal = (l2n.make_layer(ly.layer(number, 20), metal_name + "_drawing")
                 + l2n.make_layer(ly.layer(number, 16), metal_name + "_pin"))
        l2n.register(metal, metal_name)
        metals[metal_name] = metal
        l2n.connect(metal)
        l2n.connect(below, metal)
        below = metal
        if metal_name == upto:
            break
    if cut_above:
        cut = l2n.make_layer(ly.layer(*GDS[cut_above]), cut_above + "_drawing")
        l2n.connect(below, cut)
        metals[cut_above] = cut
    l2n.extract_netlist()
    return l2n, gate, sd, layers["tap"], metals


def check_layer(args):
    gds, name, thickness, pwl, above = args
    cut = dict(CUTS).get(name)
    t0 = time.time()
    ly = db.Layout()
    ly.read(gds)
    tops = ly.top_cells()
    if len(tops) != 1:
        raise RuntimeError("%d top cells in %s" % (len(tops), gds))
    top = tops[0]
    if cut:
        l2n, gate, sd, tap, metals = build(ly, top, cut, name)
        charge = "area(m)"
    else:
        l2n, gate, sd, tap, metals = build(ly, top, name)
        charge = "perimeter(m) * %r" % thickness
    metal = metals[name]
    # 'side' is the metal's side area, or the cut's area on a cut layer
    expr = ("var g = area; var d = area(sd); var s = %s; "
            "var r = g > 0 ? s / g : 0; var lim = %s; "
            "put('ratio', r); put('limit', lim); put('gate', g); put('diff', d); put('side', s); "
            "put('id', net.cluster_id); skip(r <= lim * %r || area(tap) > 0)") % (charge, pwl_expr(pwl), above)
    gates = l2n.evaluate_nets(gate, {"m": metal, "sd": sd, "tap": tap}, expr)
    wires = l2n.evaluate_nets(gate, {"m": metal, "sd": sd, "tap": tap},
                              expr.replace("skip(r <=", "copy(layer=m); skip(r <="))
    found = {}
    for poly in gates.each():
        p = poly.properties()
        row = found.setdefault(p["id"], {"props": p, "gates": [], "box": db.Box()})
        row["gates"].append(poly.bbox().center())
    for poly in wires.each():
        p = poly.properties()
        if p["id"] in found:
            found[p["id"]]["box"] += poly.bbox()
    rows = []
    dbu = ly.dbu
    for cid, row in found.items():
        p = row["props"]
        centres = ",".join("%.3f:%.3f" % (c.x * dbu, c.y * dbu) for c in row["gates"])
        b = row["box"]
        box = "%.3f:%.3f:%.3f:%.3f" % (b.left * dbu, b.bottom * dbu, b.right * dbu, b.top * dbu) if not b.empty() else "-"
        rows.append((name, p["ratio"], p["limit"], p["gate"], p["diff"], p["side"], centres, box))
    print("antenna_gds: %s: %d failing conductors (%.0f s)" % (name, sum(1 for r in rows if r[1] > r[2]),
                                                              time.time() - t0), file=sys.stderr)
    return rows


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("gds")
    ap.add_argument("tech_lef")
    ap.add_argument("out")
    ap.add_argument("--layers", default=",".join(ORDER))
    ap.add_argument("--jobs", type=int, default=1)
    ap.add_argument("--list-above", type=float, default=1.0)
    a = ap.parse_args()
    if not os.path.isfile(a.gds):
        fail("no GDS " + a.gds)
    rules = read_rules(a.tech_lef)
    names = a.layers.split(",")
    for n in names:
        if n not in ORDER:
            fail("unknown layer " + n)
    jobs = [(a.gds, n, rules[n].get("thickness", 0.0), rules[n]["pwl"], a.list_above) for n in names]
    try:
        if a.jobs > 1:
            with multiprocessing.Pool(min(a.jobs, len(jobs))) as pool:
                results = pool.map(check_layer, jobs)
        else:
            results = [check_layer(j) for j in jobs]
    except Exception as e:  # a crash is never a pass
        fail("%s: %s" % (type(e).__name__, e))
    rows = [r for res in results for r in res]
    rows.sort(key=lambda r: -r[1] / r[2])
    with open(a.out, "w") as f:
        f.write("layer\tratio\tlimit\tgate_um2\tdiff_um2\tside_um2\tgates\tbox\n")
        for r in rows:
            f.write("%s\t%.1f\t%.1f\t%.4f\t%.4f\t%.2f\t%s\t%s\n" % r)
    failing = sum(1 for r in rows if r[1] > r[2])
    print("antenna_gds: %d failing conductors on %s, checked layers %s" % (failing, a.gds, ",".join(names)))
    sys.exit(1 if failing else 0)


if __name__ == "__main__":
    main()
