#!/usr/bin/env python3
"""Run-time copy of a macro's LEF with antenna values for the parent's flow.

Usage: antenna_lef.py IN_LEF OUT_LEF [PINS_TSV]

Every input pin without an ANTENNAGATEAREA gets 'ANTENNAGATEAREA 0.06 ;', so
that check_antennas and repair_antennas in the parent take the parent's
wires into the pin as wires onto a small gate. Where PINS_TSV (from
scripts/antenna_pins.py on the macro's GDS) is given, an input pin also gets
the source and drain diffusion that the macro's own metal joins to it on the
pin's own layer, as ANTENNADIFFAREA: a parent's wire reaches the pin on that
layer or above, so from there on that diffusion protects it. Diffusion that
only a higher metal joins is left out, since on the layers below it the
parent's wire to the pin does not reach it. Output pins are left as they are.
"""
import sys


def main():
    in_lef, out_lef = sys.argv[1], sys.argv[2]
    diff = {}
    if len(sys.argv) > 3:
        with open(sys.argv[3]) as f:
            header = f.readline().rstrip("\n").split("\t")
            if header[:6] != ["pin", "direction", "layer", "side_um2", "gate_um2", "diff_um2"]:
                sys.exit("antenna_lef: %s is not a pin table" % sys.argv[3])
            for line in f:
                pin, _, layer, _, _, d = line.rstrip("\n").split("\t")
                diff[(pin, layer)] = float(d)
        if not diff:
            sys.exit("antenna_lef: no rows in " + sys.argv[3])

    lines = open(in_lef).read().split("\n")
    out = []
    pin = None
    gates = 0
    diodes = 0
    i = 0
    while i < len(lines):
        line = lines[i]
        t = line.split()
        out.append(line)
        if t[:1] == ["PIN"]:
            pin = t[1]
            # the pin's block: its direction, an own gate area, its first layer
            block = []
            j = i + 1
            while j < len(lines) and lines[j].split()[:2] != ["END", pin]:
                block.append(lines[j].split())
                j += 1
            direction = next((b[1] for b in block if b[:1] == ["DIRECTION"]), "")
            has_gate = any(b[:1] == ["ANTENNAGATEAREA"] for b in block)
            layer = next((b[1] for b in block if b[:1] == ["LAYER"]), None)
            if direction == "INPUT" and not has_gate:
                out.append("      ANTENNAGATEAREA 0.06 ;")
                gates += 1
                d = diff.get((pin, layer), 0.0) if layer else 0.0
                if d > 0:
                    out.append("      ANTENNADIFFAREA %.4f ;" % d)
                    diodes += 1
        i += 1
    with open(out_lef, "w") as f:
        f.write("\n".join(out))
    print("antenna_lef: %s: %d input pins given a gate area, %d of them a diffusion area" % (out_lef, gates, diodes))


if __name__ == "__main__":
    main()
