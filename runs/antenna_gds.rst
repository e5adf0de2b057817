Antennas across the macros' edges: the GDS check and the top's closure
======================================================================

Why check_antennas passed
-------------------------

``check_antennas``, in the flow and in sign-off, reads the routed database,
where a quad or an SRAM is only its LEF. It does not see the metal inside the
macro that joins a pin to the macro's gates, drivers and diodes, nor on which
layer that metal joins them, and it counts a driver's diffusion on every
layer of the net. A top wire onto a quad pin forms one conductor with the
quad's own wire behind the pin, and it is that conductor that the etch
charges.

The GDS check
-------------

``scripts/antenna_gds.py`` reads the merged GDS of a level with KLayout and,
for each metal layer L from li1 to met5, forms the conductors of every layer
up to L (gates, poly, diffusion, contacts, li1, the metals and vias up to L;
no via or metal above L). For each conductor that holds a gate it divides
the side area of its L shapes (perimeter times the technology LEF's
``THICKNESS``) by its gate area, and judges the quotient against L's
``ANTENNADIFFSIDEAREARATIO`` PWL at the source and drain diffusion on the
same conductor. A driver or a diode therefore counts on L only where metal up
to L joins it. For each contact and via layer V (mcon to via4) it forms the
conductors of every layer up to the metal below V and V itself, and judges
the area of V's shapes over the gate area against V's
``ANTENNADIFFAREARATIO`` PWL (see Via area ratios below). Conductors that
hold a well tap (supply nets) are not judged. ``scripts/antenna_names.py`` names each
failing gate's cell, pin and net from the databases, inside a quad through
the quad's own database.

``make check-antenna-fails`` draws five cases from the kit's cells: a buf_1
with 200 um of met3 on its input fails (1,631 against 400), the same with a
diode joined by met1 passes, and with the diode joined only through met4 it
fails on met3 (1,632 against 400); a buf_1 whose input reaches a met2 plate
under 60 via2 cuts (2.4 um2) fails on via2 (12.2 against 6), and the same
with a diode joined by met1 passes (limit 21.6). CI runs it.

``scripts/antenna_pins.py`` gives, for each pin of a macro and each layer at
or above the pin's, the side area, gate area and diffusion that the macro's
own metal joins to the pin. The quad's table (from its GDS of this build)
shows up to 526 um2 of met3 side area behind an output (``scan_out[3]``) and
406 um2 behind an input (``mem1_rdata[0]``), and 15 inputs whose port diode
only a higher metal joins (met3 at ``ring_a_in[9]``, a met2 pin; met4 at 14
met3 pins, among them ``mem1_rdata[18]``, ``[19]``, ``[22]`` to ``[25]`` and
``[29]``). The SRAM's own metal at a ``dout1`` pin is met4 only, with its
driver joined there.

On the top of 1833ec9
---------------------

The quad and top of 1833ec9 were built again on this machine (quad in the
working folder, top in a fresh clone of 1833ec9 on the same quad; the quad's
sign-off read the same figures as the clean run of make_signoff_11: SIGNOFF
PASS, 28 passed, setup +0.0679 ns, hold +0.0663 ns). On the quad's GDS
alone the check finds no failing conductor (the highest, 390.8 against 400
on met3). On the top's GDS (1 min 45 s on 6 processes) it finds 12 failing
conductors:

.. list-table::
   :header-rows: 1

   * - Gate (net)
     - Layer
     - Ratio / limit
     - Macro pin behind it
   * - ``u_lane2/out_row[2][56]`` D (net14256)
     - met3
     - 3,530.6 / 400
     - ``u_quad2/mem1_rdata[24]``, diode joined on met4 only
   * - ``u_lane0/out_row[2][54]``, ``[3][54]`` D (net18553)
     - met3
     - 1,924.7 / 400
     - ``u_quad0/mem1_rdata[22]``
   * - ``u_lane0/out_row[0][63]`` D (net14433)
     - met3
     - 4,950.5 / 2,773.9
     - ``u_quad0/mem1_rdata[31]``
   * - ``u_lane2/out_row[0][50]`` D (net18579)
     - met3
     - 3,702.1 / 2,773.9
     - ``u_quad2/mem1_rdata[18]``
   * - ``u_lane0/out_row[3][52]`` D (net14453)
     - met3
     - 3,560.1 / 2,773.9
     - ``u_quad0/mem1_rdata[20]``
   * - ``u_lane1/_1637_`` B (mem1_wdata[71])
     - met3
     - 616.0 / 400
     - ``u_quad1/mem1_wdata[7]``, driver joined on met4 only
   * - ``u_lane1/_1497_`` B (mem1_wdata[87])
     - met3
     - 426.1 / 400
     - ``u_quad1/mem1_wdata[23]``
   * - ``u_lane1/place15117`` A (mem0_wdata[66])
     - met4
     - 3,697.9 / 2,956.4
     - ``u_quad1/mem0_wdata[2]``
   * - ``scan_lockup_2_0`` D (net298)
     - met3
     - 3,479.1 / 2,956.4
     - ``u_quad3/scan_out[3]``
   * - ``scan_lockup_4_0`` D (net299)
     - met3
     - 3,419.8 / 2,956.4
     - ``u_quad2/scan_out[3]``
   * - ``u_west_lockup`` latch D (quad_scan_out[15])
     - met3
     - 3,404.6 / 2,956.4
     - ``u_quad0/scan_out[3]``
   * - ``u_east_lockup`` latch D (quad_scan_out[11])
     - met3
     - 3,387.0 / 2,956.4
     - ``u_quad1/scan_out[3]``

The first eleven are the nets, layers and limits that a separate
measurement of the layout of the same commit listed; its ratios were 1.2 to
2.3% above these
(for instance 3,582 against 3,530.6 on net14256). The twelfth, at 6.5% over
its limit, it did not list. The closure therefore takes every conductor over
90% of its limit.

The closure
-----------

``make vpu_top-antenna`` (in ``make signoff``, after the finish step) runs
the check with every conductor over 90% of its limit listed, and
``antenna_names.py`` gives, for each such conductor's top-level net, each
macro pin on it whose own metal on the conductor's layer exceeds 10 um2 (by
the macro's pins table), or else the failing gates of top-level cells. ECO
round 9 (``flow/vpu_top/eco_macro_pins.tcl``) puts a buf_4 beside each such
quad input, driving it alone; a buf_8 beside each such quad output, driving
all its loads, with a diode_2 on the stub between pin and buffer; and a
diode_2 beside each listed gate's cell. Rounds 10 and 11 repair the antennas
of what round 9 changed with check_antennas (diodes, then the lift), and the
finish steps run again. A second pass repeats this on what the first left.

On the top of 1833ec9, with the closure of e192b8e (working folder, 6
threads):

- Pass 1 took 49 conductors over 90% (12 failing; the rest mostly inside
  the quads, whose nets the top cannot reach): 6 quad inputs
  (``mem1_rdata``/``mem0_rdata``) got a buf_4, 10 quad outputs
  (``mem1_wdata``, ``mem0_wdata[2]``, the four ``scan_out[3]``) a buf_8 and a
  diode, and 25 gates a diode (16 buffers, 35 diodes). Its repair left the
  setup slack at +0.264 ns and hold at +0.050 ns in the ECO's own view.
  Round 10's check_antennas found 10 and then 2 nets over their ratio, and 0
  after its diodes. Pass 1 with its finish took about 20 minutes.
- Pass 2 found no failing conductor and 4 top-level gates over 90%, and gave
  each a diode (about 9 minutes).

After the closure the check finds no failing conductor on the top (2 min on
6 processes). The highest conductors are inside the quad: 390.8 against 400
on met3 (``u_core/_1533_`` into ``u_core/_3492_`` B1, 97.7%; named by the
gate-pin table, see Gate naming below), 387.4 on met2
and 386.7 on met3, each a net whose driver only a higher metal joins. The
highest on a top-level net is 3,045.7 against 3,121.6 on met1 (97.6%, into
``place12457`` A). Sign-off of this top (``make signoff-top
SIGNOFF_ARGS=--record``): SIGNOFF PASS, 31 passed, setup +0.260 ns, hold
+0.054 ns, shift +3.147 ns, clock-pin slew 119.81 ps, IR 0.411%, 160.03 mW,
antenna (check_antennas) pass, DRC pass, LVS 11/11.

The own checks on this top all pass: flat timing at both corners (setup
quad +0.068, ring +4.450, quad to top +1.645, top to quad +2.267 ns; hold
quad +0.099, ring +0.681, quad to top +0.982, top to quad +0.029 ns; the
quad-to-top path now ends at ``scan_lockup_2_0`` behind the new buffer),
summed IR drop 0.419% VDD and 0.393% VSS, channels, four-state, scan on
both levels and the scan pins.

``signoff run signoff/vpu_top.toml --release`` on the same top then read
SIGNOFF PASS, 32 passed, record 17 of 17.

Via area ratios
---------------

The check judged metal side area only until the via check was added (the
commit that adds this section); the closure above ran without it. The script
with the via check, run on the same GDS files of the working folder
(6 processes), finds no failing conductor on any layer of either level:

- Quad: 0 failing; no contact or via conductor over 50% of its limit (30 s).
- Top: 0 failing; no contact or via conductor over 30% of its limit, and
  the highest, listed above 10%, are 1.0 against 6 on via2, 0.8 against 6 on
  via3, 0.7 against 6 on via and 0.5 against 3 on mcon (17% of the limit;
  2 min 39 s for all eleven layers).
- The metal layers' figures are unchanged, and ``antenna_pins.py`` gives
  byte-identical pin tables for the quad and the SRAM.

With the script before the via check, the via2 case of ``make
check-antenna-fails`` passes (exit 0), so that target fails on it.

Gate naming
-----------

``antenna_names.py`` named each listed gate's pin as the cell's input pin
nearest to the gate's centre. That can pick a neighbouring input of a
multi-input cell: on the working folder's final top, with every conductor
over 30% of its limit listed (2,934 conductors, 15,992 gates), 469
conductors were named with two different nets inside one cell scope, which
one conductor cannot hold; the quad's highest conductor above was named
``u_core/_1532_`` into ``_3492_`` A2.

``scripts/antenna_gate_pins.py`` now reads the cell library's GDS and, for
each cell alone, joins poly, contacts, li1 and met1 into nets named by the
cells' pin labels, and lists each gate's centre with its pin (4,807 gates on
pins in 431 cells). ``antenna_names.py`` maps a gate's centre into the cell's
own coordinates through the instance's transform and takes the table's pin
within 10 database units, and falls back to the nearest input only where the
table holds none, counting such gates. On the same list every gate was named
by the table (0 by the nearest input), no conductor holds two nets in one
scope, and the closure's list of macro pins and gates to take changes from
2,454 to 2,258 lines. A first table from li1 alone missed the two gates of
``sdfrbp_1``'s ``RESET_B`` that only met1 joins (24 gates fell back);
``make check-antenna-fails`` checks the table's gates of ``mux2_1``,
``sdfrbp_1`` and ``a21oi_1`` and fails on the li1-only table.
