#!/usr/bin/env python3
"""Small GDS cases for scripts/antenna_gds.py, drawn from the kit's cells.

Each case is a buf_1 whose input A is joined to a 200 um met3 wire through a
contact and via stack on its li1 pin. Usage: make_cases.py KIT_GDS OUT_DIR

  long_wire.gds         no diode: the met3 ratio is over 400 (must fail)
  diode_low.gds         a diode_2 joined to the stack by met1: met3 is
                        within the diode's limit (must pass)
  diode_high.gds        the same diode joined only through met4, above
                        the met3 wire: on met3 it does not count (must fail)

Two more cases join input A, by the same stack up to met2, to a 30 um met2
plate under 60 via2 cuts of 0.2 x 0.2 um (2.4 um2 of cut, no met3):

  via_array.gds         no diode: the via2 area ratio is over 6 (must fail)
  via_array_diode.gds   a diode_2 joined to input A by met1: via2 is within
                        the diode's limit (must pass)
"""
import os
import sys

import klayout.db as db

kit_gds, out_dir = sys.argv[1], sys.argv[2]
os.makedirs(out_dir, exist_ok=True)

L = {"li1": (67, 20), "mcon": (67, 44), "met1": (68, 20), "via": (68, 44), "met2": (69, 20),
     "via2": (69, 44), "met3": (70, 20), "via3": (70, 44), "met4": (71, 20)}


def stack(cell, layers, x, y, top):
    """A contact and via stack at (x, y) from li1 up to metal 'top'."""
    order = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4"]
    for name in order[:order.index(top) + 1]:
        h = 0.085 if name in ("mcon", "via", "via2", "via3") else 0.2
        cell.shapes(layers[name]).insert(db.DBox(x - h, y - h, x + h, y + h))


def case(name, diode):
    ly = db.Layout()
    ly.read(kit_gds)
    layers = {k: ly.layer(*v) for k, v in L.items()}
    top = ly.create_cell("antenna_case")
    buf = ly.cell("sky130_fd_sc_hd__buf_1")
    top.insert(db.DCellInstArray(buf.cell_index(), db.DTrans(0, 0)))
    # pin A on li1 at x 0.105..0.445, y 0.985..1.355
    stack(top, layers, 0.275, 1.17, "met3")
    top.shapes(layers["met3"]).insert(db.DBox(0.125, 1.02, 200.0, 1.32))
    if diode:
        dcell = ly.cell("sky130_fd_sc_hd__diode_2")
        top.insert(db.DCellInstArray(dcell.cell_index(), db.DTrans(20.0, 0)))
        # the diode's pin is li1 at x 0.085..0.835, y 0.255..2.465
        if diode == "low":
            stack(top, layers, 20.46, 2.0, "met1")
            stack(top, layers, 0.275, 2.0, "met1")
            top.shapes(layers["met1"]).insert(db.DBox(0.1, 1.85, 20.6, 2.15))
            top.shapes(layers["li1"]).insert(db.DBox(0.105, 1.0, 0.445, 2.2))
        else:
            # met4 from the wire's far end back to a met4 stack on the diode
            stack(top, layers, 20.46, 2.0, "met4")
            stack(top, layers, 199.8, 1.17, "met4")
            top.shapes(layers["met4"]).insert(db.DBox(20.2, 1.0, 200.0, 2.3))
    ly.write(os.path.join(out_dir, name + ".gds"), db.SaveLayoutOptions())
    # keep only the case's own hierarchy
    out = db.Layout()
    out.read(os.path.join(out_dir, name + ".gds"))
    for c in list(out.top_cells()):
        if c.name != "antenna_case":
            c.prune_cell()
    out.write(os.path.join(out_dir, name + ".gds"))


def via_case(name, diode):
    ly = db.Layout()
    ly.read(kit_gds)
    layers = {k: ly.layer(*v) for k, v in L.items()}
    top = ly.create_cell("antenna_case")
    buf = ly.cell("sky130_fd_sc_hd__buf_1")
    top.insert(db.DCellInstArray(buf.cell_index(), db.DTrans(0, 0)))
    stack(top, layers, 0.275, 1.17, "met2")
    top.shapes(layers["met2"]).insert(db.DBox(0.125, 1.02, 30.0, 1.32))
    for i in range(60):
        x = 2.0 + 0.4 * i
        top.shapes(layers["via2"]).insert(db.DBox(x, 1.07, x + 0.2, 1.27))
    if diode:
        dcell = ly.cell("sky130_fd_sc_hd__diode_2")
        top.insert(db.DCellInstArray(dcell.cell_index(), db.DTrans(20.0, 0)))
        stack(top, layers, 20.46, 1.17, "met1")
        top.shapes(layers["met1"]).insert(db.DBox(0.1, 1.02, 20.6, 1.32))
    ly.write(os.path.join(out_dir, name + ".gds"), db.SaveLayoutOptions())
    out = db.Layout()
    out.read(os.path.join(out_dir, name + ".gds"))
    for c in list(out.top_cells()):
        if c.name != "antenna_case":
            c.prune_cell()
    out.write(os.path.join(out_dir, name + ".gds"))


case("long_wire", None)
case("diode_low", "low")
case("diode_high", "high")
via_case("via_array", None)
via_case("via_array_diode", "low")
