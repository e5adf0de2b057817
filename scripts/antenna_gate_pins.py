#!/usr/bin/env python3
"""Which input pin each transistor gate of a standard cell belongs to.

The GDS antenna check (scripts/antenna_gds.py) gives each failing gate by the
centre of its gate shape (poly over diffusion). scripts/antenna_names.py maps
that centre back into the cell under it; this table then names the cell's pin
exactly: for each cell of the library GDS, the poly, contacts and li1 of the
cell alone, with its mcon and met1, are joined into nets, each net named by
the li1 and met1 pin labels on it,
and each gate shape on a labelled net is listed with its centre in the cell's
own coordinates.

Usage: antenna_gate_pins.py CELL_GDS OUT_TSV

OUT_TSV has one row per gate on a pin: cell, x, y (database units of the GDS,
the centre of the gate shape's bounding box) and pin. Gates on internal nets
are not listed. Exit 2 when the GDS cannot be read or holds no labelled gate.
"""

import sys

import klayout.db as db

DIFF, POLY, LICON, LI1, LI1_LABEL = (65, 20), (66, 20), (66, 44), (67, 20), (67, 5)
MCON, MET1, MET1_LABEL = (67, 44), (68, 20), (68, 5)


def cell_gates(ly, cell):
    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(ly, cell, []))
    l2n.threads = 1
    diff = l2n.make_layer(ly.layer(*DIFF), "diff")
    poly = l2n.make_layer(ly.layer(*POLY), "poly")
    licon = l2n.make_layer(ly.layer(*LICON), "licon")
    li1 = l2n.make_layer(ly.layer(*LI1), "li1")
    label = l2n.make_text_layer(ly.layer(*LI1_LABEL), "li1_label")
    mcon = l2n.make_layer(ly.layer(*MCON), "mcon")
    met1 = l2n.make_layer(ly.layer(*MET1), "met1")
    met1_label = l2n.make_text_layer(ly.layer(*MET1_LABEL), "met1_label")
    gate = poly & diff
    l2n.register(gate, "gate")
    l2n.connect(poly)
    l2n.connect(gate, poly)
    l2n.connect(poly, licon)
    l2n.connect(licon, li1)
    l2n.connect(li1)
    l2n.connect(li1, label)
    l2n.connect(li1, mcon)
    l2n.connect(mcon, met1)
    l2n.connect(met1)
    l2n.connect(met1, met1_label)
    l2n.extract_netlist()
    rows = []
    circuit = l2n.netlist().circuit_by_name(cell.name)
    if circuit is None:
        return rows
    for net in circuit.each_net():
        name = net.name
        if not name:
            continue
        shapes = l2n.shapes_of_net(net, gate, True)
        for poly_shape in shapes.each():
            c = poly_shape.bbox().center()
            rows.append((cell.name, c.x, c.y, name))
    return rows


def main():
    if len(sys.argv) != 3:
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    gds, out = sys.argv[1:]
    ly = db.Layout()
    try:
        ly.read(gds)
    except Exception as e:  # a file that cannot be read is never an empty table
        print("antenna_gate_pins: %s" % e, file=sys.stderr)
        sys.exit(2)
    rows = []
    for cell in ly.each_cell():
        rows += cell_gates(ly, cell)
    if not rows:
        print("antenna_gate_pins: no gate on a labelled net in " + gds, file=sys.stderr)
        sys.exit(2)
    with open(out, "w") as f:
        f.write("cell\tx\ty\tpin\n")
        for r in sorted(rows):
            f.write("%s\t%d\t%d\t%s\n" % r)
    print("antenna_gate_pins: %d gates on pins in %d cells" % (len(rows), len({r[0] for r in rows})))


if __name__ == "__main__":
    main()
