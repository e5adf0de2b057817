# Names for the GDS antenna check's findings (scripts/antenna_gds.py)
#
# openroad -python -exit scripts/antenna_names.py TOP_ODB QUAD_ODB IN_TSV OUT_TSV MACRO_PINS [--gate-pins=TSV] [MASTER=PINS_TSV ...]
#
# Each failing conductor of IN_TSV lists its gates by centre. Each centre is
# placed in the cell of TOP_ODB under it, or, inside a hardened quad, in the
# cell of QUAD_ODB under it (through the instance's transform). The gate's pin
# is the one that the gate-pin table (scripts/antenna_gate_pins.py, from the
# cell library's GDS) gives for a gate at that centre in the cell's own
# coordinates, within 10 database units; where the table holds no such gate
# on a connected input pin, or no table is given, it is the cell's input pin
# nearest to the centre, and such gates are counted. The gate's net is its
# pin's net.
# OUT_TSV repeats IN_TSV with the pins, their top-level nets and the macro
# pins on those nets. MACRO_PINS lists, one a line, what an ECO can take on
# each top-level net of a failing conductor: net, macro pin, direction for
# each macro pin on it that brings the conductor metal of its own, and net,
# cell pin, 'gate' for each failing gate of a top-level cell on a net with no
# such macro pin. A macro pin brings its own metal to a conductor on layer L
# when L is at or above the pin's layer and the macro's pins table
# (scripts/antenna_pins.py, MASTER=PINS_TSV) gives the pin over 10 um2 of side
# area on L; a macro without a table counts every pin. Gates inside an SRAM
# are named by the SRAM instance only.
# QUAD_ODB may be '-' when the top holds no quad (a check of the quad alone).

import sys

import odb

top_odb, quad_odb, in_tsv, out_tsv, macro_pins = sys.argv[1:6]
# side area that each macro pin brings on each layer, by master
own_metal = {}
# gate centres of each library cell with their pins: master -> [(x, y, pin)]
gate_table = {}
for arg in sys.argv[6:]:
    if arg.startswith("--gate-pins="):
        with open(arg.split("=", 1)[1]) as f:
            header = f.readline().rstrip("\n").split("\t")
            if header != ["cell", "x", "y", "pin"]:
                sys.exit("antenna_names: not a gate-pin table: " + arg)
            for line in f:
                cell, x, y, pin = line.rstrip("\n").split("\t")
                gate_table.setdefault(cell, []).append((int(x), int(y), pin))
        if not gate_table:
            sys.exit("antenna_names: no rows in " + arg)
        continue
    master, path = arg.split("=", 1)
    table = own_metal.setdefault(master, {})
    with open(path) as f:
        header = f.readline().rstrip("\n").split("\t")
        for line in f:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            table[(row["pin"], row["layer"])] = float(row["side_um2"])
    if not table:
        sys.exit("antenna_names: no rows in " + path)


def brings_metal(iterm, layer):
    table = own_metal.get(iterm.getInst().getMaster().getName())
    if table is None:
        return True
    return table.get((iterm.getMTerm().getName(), layer), 0.0) > 10.0



def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


STEP = 20000


def index(block):
    buckets = {}
    for inst in block.getInsts():
        box = inst.getBBox()
        for ix in range(box.xMin() // STEP, box.xMax() // STEP + 1):
            for iy in range(box.yMin() // STEP, box.yMax() // STEP + 1):
                buckets.setdefault((ix, iy), []).append(inst)
    return buckets


def find(buckets, x, y):
    best = None
    for inst in buckets.get((x // STEP, y // STEP), []):
        box = inst.getBBox()
        if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
            # a cell over a macro's area cannot be: prefer the smallest box
            if best is None or box.area() < best.getBBox().area():
                best = inst
    return best


by_table = 0
by_nearest = 0
nearest_masters = {}


def gate_pin(inst, x, y):
    """The pin of the gate at (x, y) of inst: by the gate-pin table, else nearest."""
    global by_table, by_nearest
    gates = gate_table.get(inst.getMaster().getName())
    if gates:
        t = inst.getTransform()
        t.invert()
        p = odb.Point(x, y)
        t.apply(p)
        best = None
        for gx, gy, pin in gates:
            d = abs(gx - p.x()) + abs(gy - p.y())
            if d <= 10 and (best is None or d < best[0]):
                best = (d, pin)
        if best is not None:
            iterm = inst.findITerm(best[1])
            if iterm is not None and iterm.isInputSignal() and iterm.getNet() is not None:
                by_table += 1
                return iterm
    iterm = nearest_input(inst, x, y)
    if iterm is not None:
        by_nearest += 1
        nearest_masters[inst.getMaster().getName()] = nearest_masters.get(inst.getMaster().getName(), 0) + 1
    return iterm


def nearest_input(inst, x, y):
    best, dist = None, None
    for iterm in inst.getITerms():
        if not iterm.isInputSignal() or iterm.getNet() is None:
            continue
        box = iterm.getBBox()
        dx = max(box.xMin() - x, 0, x - box.xMax())
        dy = max(box.yMin() - y, 0, y - box.yMax())
        d = dx + dy
        if dist is None or d < dist:
            best, dist = iterm, d
    return best


top = load(top_odb)
top_index = index(top)
quad = load(quad_odb) if quad_odb != "-" else None
quad_index = index(quad) if quad else None


def top_nets_of_quad_net(quad_inst, net):
    out = []
    for bterm in net.getBTerms():
        iterm = quad_inst.findITerm(bterm.getName())
        if iterm is not None and iterm.getNet() is not None:
            out.append(iterm.getNet())
    return out


rows_out = []
macro_lines = set()
unnamed = 0
with open(in_tsv) as f:
    header = f.readline().rstrip("\n").split("\t")
    for line in f:
        cols = line.rstrip("\n").split("\t")
        row = dict(zip(header, cols))
        pins, top_nets, gate_pins = [], [], []
        for centre in row["gates"].split(","):
            x, y = (int(round(float(v) * 1000)) for v in centre.split(":"))
            inst = find(top_index, x, y)
            if inst is None:
                pins.append("?@%s" % centre)
                unnamed += 1
                continue
            master = inst.getMaster()
            if master.isBlock() and master.getName() == "vpu_quad" and quad is not None:
                t = inst.getTransform()
                t.invert()
                p = odb.Point(x, y)
                t.apply(p)
                qinst = find(quad_index, p.x(), p.y())
                iterm = gate_pin(qinst, p.x(), p.y()) if qinst else None
                if iterm is None:
                    pins.append("%s/?@%s" % (inst.getName(), centre))
                    unnamed += 1
                    continue
                pins.append("%s/%s/%s (%s)" % (inst.getName(), qinst.getName(), iterm.getMTerm().getName(),
                                               iterm.getNet().getName()))
                top_nets += top_nets_of_quad_net(inst, iterm.getNet())
            elif master.isBlock():
                pins.append("%s (inside)" % inst.getName())
            else:
                iterm = gate_pin(inst, x, y)
                if iterm is None:
                    pins.append("%s/?@%s" % (inst.getName(), centre))
                    unnamed += 1
                    continue
                pins.append("%s/%s (%s)" % (inst.getName(), iterm.getMTerm().getName(), iterm.getNet().getName()))
                top_nets.append(iterm.getNet())
                gate_pins.append(iterm)
        names = []
        for net in top_nets:
            if net.getName() in names:
                continue
            names.append(net.getName())
            macro = [it for it in net.getITerms()
                     if it.getInst().getMaster().isBlock() and brings_metal(it, row["layer"])]
            for iterm in macro:
                direction = "output" if iterm.isOutputSignal() else "input"
                macro_lines.add("%s\t%s/%s\t%s" % (net.getName(), iterm.getInst().getName(),
                                                    iterm.getMTerm().getName(), direction))
            if not macro:
                for iterm in gate_pins:
                    if iterm.getNet().getName() == net.getName():
                        macro_lines.add("%s\t%s/%s\tgate" % (net.getName(), iterm.getInst().getName(),
                                                            iterm.getMTerm().getName()))
        row["pins"] = " ".join(sorted(set(pins)))
        row["nets"] = " ".join(names)
        rows_out.append(row)

with open(out_tsv, "w") as f:
    cols = ["layer", "ratio", "limit", "gate_um2", "diff_um2", "side_um2", "pins", "nets", "box"]
    f.write("\t".join(cols) + "\n")
    for row in rows_out:
        f.write("\t".join(row.get(c, "") for c in cols) + "\n")
with open(macro_pins, "w") as f:
    for line in sorted(macro_lines):
        f.write(line + "\n")
print("antenna_names: %d conductors named, %d gates without a cell, %d macro and gate pins to take; "
      "%d gates named by the gate-pin table, %d by the nearest input"
      % (len(rows_out), unnamed, len(macro_lines), by_table, by_nearest))
if nearest_masters:
    print("antenna_names: named by the nearest input, by cell: " +
          " ".join("%s %d" % kv for kv in sorted(nearest_masters.items())))
if unnamed:
    sys.exit(1)
