Twelfth pass: a clean ``make signoff`` with the antenna closure, the via check and the gate naming
================================================================================================

What ran
--------

A fresh clone of f234657 on this machine ran ``make signoff
SIGNOFF_ARGS=--record`` from 13:08 to 17:38 UTC on 2026-12-26: the quad from
synthesis (3 threads to global route, 8 after it), its abstract, the top from
synthesis at 6 threads with ECO rounds 1 to 8, the antenna closure
(``make vpu_top-antenna``, two passes of ECO rounds 9 to 11), the sign-off of
both levels and every own check. Every figure below comes from that folder.
``signoff run --release`` of both levels then ran in the same folder, each
with its own ``--out``.

f234657 adds to the flow of the antenna_gds record the GDS check's contact
and via area ratios and the gate naming by the library GDS
(``scripts/antenna_gate_pins.py``); the commits after it change records and
documents only.

Quad
----

Its final DEF, netlist, LEF and slow Liberty view have the same checksums as
those of the working folder's quad (antenna_gds).

- ``make signoff``: SIGNOFF PASS, 27 passed (record written).
- Setup +0.0679 ns, hold +0.0663 ns; 13.82 mW; IR 0.008% VDD, 0.007% VSS.
- GDS antenna check: no failing conductor on any metal, contact or via layer.

Top
---

The closure's first check found the same 12 failing conductors, with the same
ratios, as on the top of 1833ec9 (runs/antenna_gds.rst), 49 conductors over
90% of their limit in all, every gate named by the gate-pin table. Its list
held 6 quad inputs, 10 quad outputs and 24 gates. On the same database and
list the nearest-pin naming (the flow before f234657) gives one line more: a
diode on ``net17635``, the scan-enable pin ``SCE`` of
``u_sram_1_0.read_data[23]``, where the listed gate is that cell's ``SCD``.
So this top has one diode fewer than the working folder's top of the
antenna_gds record. The second pass found no failing conductor and 4
top-level gates over 90% (highest top-level 3,041.5 against 3,121.6 on met1,
97.4%; highest overall 390.8 against 400 on met3 inside the quad, at
``u_core/_3492_`` B1).

- ``make signoff``: SIGNOFF PASS, 31 passed (record written).
- Setup +0.238 ns (``u_lane0/head_buffer[0]`` to ``u_line_out.lout_data[2]``),
  hold +0.052 ns, shift +3.148 ns; clock-pin slew 119.81 ps at tt (0 of 3,217
  pins over 150 ps); IR 0.411% VDD, 0.386% VSS; 160.02 mW; check_antennas 0
  nets; DRC pass (236 rules); LVS 11/11 (374,598 instances, 24,594 nets).
- GDS antenna check: no failing conductor on any of the eleven layers.

Own checks (all passed, ``make signoff: every step passed``):

- Flat timing, slow: inside the quads +0.068 ns, ring +4.450 ns, quad to top
  +1.644 ns, top to quad +2.265 ns; clock insertion at most 5.708 ns; ring
  register skew at most 0.115 ns.
- Flat timing, fast: inside the quads +0.099 ns, ring +0.682 ns, quad to top
  +0.982 ns, top to quad +0.029 ns.
- Summed IR drop 0.419% VDD, 0.393% VSS; channels (logic channels 358.80 and
  358.43 um, row strip 61.74 um); four-state (61 samples, none X or Z); scan
  of both levels (4 and 8 chains) and the quad scan pins.

Release
-------

In the same folder, from 17:39 UTC:

- ``signoff run signoff/vpu_quad.toml --release -j 4 --out
  build/signoff_release/vpu_quad``: SIGNOFF PASS, 28 passed, record 17 of 17.
- ``signoff run signoff/vpu_top.toml --release -j 8 --out
  build/signoff_release/vpu_top``: SIGNOFF PASS, 32 passed, record 17 of
  17, goals 2 of 2.
- ``make handoff``: 31 files, both levels marked signed off (SIGNOFF PASS,
  whole run).

The routed picture in the README is this top's (``make
vpu_top-routed-image``).
