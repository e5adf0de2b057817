Eighth ``make signoff``: the 50% quad with attempt A3, and the top around it
============================================================================

This pass, run on 2026-12-24, did three things. It found why the 50% quad's
detailed route converged slowly. It made attempt A3 on the register files
(runs/quad_recipes.rst, section Register files at 50%). It also fixed two
ways in which the ECO rounds gave the detailed router broken or unroutable
guides. Work folders are under ``build/`` and ``/var/cache/vpu-release``.

ECO guides
----------

Moved pins (68228f3)
~~~~~~~~~~~~~~~~~~~~

In the top trial around the 50% quad (runs/make_signoff_7.rst, section Top
trial around the 50% quad), ECO round 2 stopped before routing::

  [ERROR DRT-0218] Guide is not connected to design for net u_lane1/_0879_
  [ERROR DRT-0218] Guide is not connected to design for net u_lane1/_0880_

The round's legalisation had moved the resized ``u_lane1/_1041_``
(o21ai_4) by 76.3 um (``max displacement 76.3 u``), from about x = 2,250 um
to x = 2,175 um. Both nets kept their routed guides at x 2,221 to 2,277 um. The
guides that ``flow/common/eco.tcl`` adds around a changed pin reach three
global-route cells (20.7 um) and ended at x = 2,201 um, so they did not meet.
A changed pin whose own guides miss the net's guides is now joined to the
nearest point of them by an L (``eco_join_pin``), as the split-net guides
already were. Rounds 2, 3 and 3b of the trial then ran through. Round 2 joined
6 pins and started its route at 20 violations. After round 3b the
top read -0.123 ns setup at ss, +0.054 ns hold at ff, and 9 slew pins. That
was on quad views taken after the clock tree, not the views of a routed quad.

Antenna nets
~~~~~~~~~~~~~~~~~~~~~~~~~~

Round 4 of the same trial (two antenna rounds) found 123 nets over an
antenna ratio and inserted 533 diodes. The 42% top of release 1.1 had 81
and 212. Each net that gained a diode took a new tree of guides in place of
its own. The route of the first antenna round went from 2,004 violations to
19 at its 64th iteration. The second round's route (11 nets) stood at 30
after 60 iterations when it was stopped. The report of the first
round (``eco_route_drc.rpt``) lists only shorts between ``net17830`` and
``u_sram_1_1``, on met1 and met2 over the macro: the net's tree ran an L
across the SRAM on both of its turns, and the router followed it.

A net that gains a diode now keeps the guides it was routed in. It gets
guides around each new diode pin, joined to those by an L where they do
not meet. Only a net with no guides takes a tree. From the same database
(round 3b's), the first antenna round's route went 1,189, 99, 81, 0
violations in four iterations.

The rest of the trial
~~~~~~~~~~~~~~~~~~~~~

With both changes, round 4 of the trial ended with its routes at 0
violations. Round 5 (the lift) found 6 nets over a ratio and routed them
again, to 0 route violations, but 4 nets were still over afterwards:

- Three nets into quad inputs (``u_quad1/op_data[10]``,
  ``u_quad2/op_data[3]`` and ``[49]``), over on met4 against the gate area
  of the trial's quad views. Those views were written after the quad's clock
  tree, before its port diodes, so these three say nothing about a routed
  quad. The release top, on the views of a finished quad, had no such net.
- ``net14027`` into ``u_lane0/out_row[0][37]`` (sedfxbp_1, D), over on met2
  at 758 against a side-area ratio of 400 after the lift. Before the lift it
  was over on met3, and the lift, which leaves met1 off the legs, gave it a
  met2 run instead. A version of the lift that also left off each layer the
  net was over on was tried on the same database. It made no difference
  here, because met3 is then the only horizontal layer left, and it was not
  kept. This is a weakness of the lift: a net can end a fifth round still
  over a ratio, and only the sign-off's antenna check would show it.

Quad detailed route with A3
---------------------------

In clean run r13 (a fresh clone of 68228f3, see below), the quad's flow up to
global route gave a database byte-identical to the A3 attempt's. The
detailed route then followed the same course as the attempt's, at 8 threads
as at 4. Its first route went 20,933, 13,144, 12,689, 4,531, 1,920, 900, 671,
480, 377, 195, 109 and 86 violations, reached 9 at iteration 16, and reached
0 at iteration 30. The flow's two antenna repairs after it inserted diodes
and routed again (2,578 to 0 in 11 iterations, then 508 to 0 in 7). The whole
step took 1 h 12 min (02:17 to 03:30 UTC). A1's route in the clean run of
ae97517 had 253 violations after 14 iterations and 2.5 hours.

From iteration 16 to 29 the last 9 violations were all of one kind:

  violation type: Metal Spacing
        srcs: net:VDD net:ring_b_in[8]
        bbox = (410.1900, 658.4050) - (410.4000, 658.4300) on Layer met3

At 50% the quad is 411.48 um wide, and the last VDD stripe of the met4 grid
(pitch 27.14 um from x = 28.64 um) falls at x 408.6 to 410.2 um. That is
1.28 um from the east edge, where the ring's B-side pins are on met3 at x
410.68 um. The stripe's via stack has a met3 pad at each VDD rail, every
5.44 um, and every fourth pin (1.36 um pitch) lies 0.025 um from a pad. A
route leaving such a pin westwards on met3 passes too close to the pad, and
the router took 14 iterations to find another way out for all 9. The route
did end clean, so nothing was changed in this pass. A grid offset that keeps
the stripes away from the pin edges would remove the cause. That is listed
as open.

Clean runs of the 50% design
----------------------------

Two fresh clones were built with ``make signoff SIGNOFF_ARGS=--record``,
``CI`` unset and a ``HOME`` of their own, under ``/var/cache/vpu-release``.
The quad's flow ran at 3 threads to global route and 8 after that, and the
top's at 6.

- r13, commit 68228f3 (A3 and the moved-pin fix), started 02:08 UTC.
- r14, commit 5d860c3 (also the antenna-net guides), started 02:23 UTC, when
  the top trial had shown the antenna rounds stalling across an SRAM.

Both quads were identical up to the end of the detailed route (the same
violation counts in every iteration). The route is described above.

The quad's first ECO round (r13, 03:30 to 04:11 UTC) read -1.084 ns setup at
ss, +0.048 ns hold at ff, 81 slew and 20 load pins on the routed database.
It took the 64 entry-clock buffers of the register files out
(``flow/vpu_quad/eco_clock.tcl``), resized 86 cells and added 4 buffers for
slew and load, then repaired setup to +0.015 ns in its own view (54 cells
sized up, 4 buffers, 23 pin swaps). Its route reached 0 violations at
iteration 16, and two antenna rounds (7 nets, then 2) left no net over a
ratio. The second round's extraction read -1.034 ns
(``u_control/mem1_wdata[17]``, 143 endpoints, TNS -65.2 ns), so the first
round's view had been far from the routed wires. Sizing and pin swaps
brought it to +0.047 ns in the round's view (24 cells, 16 swaps). The route
was clean after 5 iterations (1,553 to 0).

The second round then found 1 net over an antenna ratio (3 in r14). Its
antenna round, the first ever run with the router's incremental mode
started, put the diodes in and began its route at 68,257 violations in r13
and about 50,000 in r14. That is nearly the whole quad routed again, after
the timing repair. r13 was stopped there at 04:45 UTC. A route of that size
cannot end, with the top's flow and both sign-offs after it, inside this
session.

So the quad's second ECO round now takes no antenna round, and a third round,
with no repair and without the incremental mode, takes them, as the top's
fourth round does (``Makefile``, ``quad-eco``).

The quad of r13 taken to sign-off
---------------------------------

To learn what the 50% quad still misses, r13's quad folder was copied to
``build/s15/Q13`` after its first ECO round. The second and third rounds of
74b0d80 ran on it at 6 threads: the second with sizing and swaps and no
antenna round, the third with antenna rounds and no repair. The finish step
followed. This is not a clean run. Its flow is 68228f3's up to the first
round and 74b0d80's after it.

- Round 2 went as in r13: -1.034 ns to +0.047 ns in its own view, route 1,553
  to 0 violations (04:46 to 05:02 UTC).
- Round 3's extraction read -0.100 ns setup at ss, +0.097 ns hold at ff, 2
  slew and 1 load pin. Its one antenna net took a diode, and the route stayed
  at 0 violations from its first iteration (05:02 to 05:07). The finish step
  ended at 05:09.

``signoff run signoff/vpu_quad.toml -j 12`` on that database, in a clone of
74b0d80 whose ``build/vpu_quad`` points at the folder (05:11 to 05:16 UTC),
printed:

  SIGNOFF FAIL vpu_quad (not signed off): 24 passed; failed: slack, clocks, electrical, record

- Passed: drc, lvs, antenna, routing, ir, power, equiv, gatesim, parasitics,
  corners and the rest. Die 336,990 um2, core 331,090 um2, cells 201,640
  um2 after the flow (60.9% of the core), 17,538 cells after synthesis,
  wire 925,300 um, power 14.035 mW.
- slack: setup -0.1005 ns at ss in func,
  ``u_control/alu_subtract`` to ``u_control/mem1_wdata[13]``, 17 of 5,377
  endpoints, TNS -0.627 ns. Hold +0.097 ns.
- clocks: port-register skew 0.470 ns against 0.3 ns (157 of 1,800 port
  registers over, the latest in PE 1's register file). Clock-pin slew at tt
  204.7 ps against 150 ps, on 22 pins in PE 2's register file.
- electrical: 2 slew pins (1.523 ns) and 1 load pin (31.1 fF) on one net
  of PE 2's register file.
- record: every figure that the 50% design changes (cells, areas, wire,
  power) differs from ``runs/signoff.csv``, which holds release 1.1's 42%
  quad. A clean run with ``--record`` writes the new one.

The clock misses follow from A3's shape. In PE 2's band of 220 x 101 um, the
16 bits of one entry spread across the band (entry 9: x 55 to 204 um). The
entry-clock subtree, cut to a clock gate and two clkbuf_8 sink buffers
(``flow/vpu_quad/cts.tcl``) and then to the gate alone driving them
(``flow/vpu_quad/eco_clock.tcl``), now drives nets twice as long as in A1's
110 um columns. The next step is the entry-clock subtree of the wide bands
(more sink buffers, or each entry's bits kept together), from the clock tree
on. That was not run in this session.

A fourth round was run on the same folder (incremental router, sizing and
pin swaps, no antenna round; 05:17 to 05:28 UTC, 8 threads), then the
finish step and the sign-off again (05:30 to 05:35). It resized 1 cell for
slew and load, and 11 cells and 13 pin swaps for setup, to +0.033 ns in its
own view. Sign-off read:

  SIGNOFF FAIL vpu_quad (not signed off): 25 passed; failed: slack, clocks, record

The slew and load misses were gone, but setup was worse: -0.1932 ns,
``u_control/alu_subtract`` to ``u_control/mem0_wdata[14]``, 23 endpoints,
TNS -0.796 ns. The clock misses were unchanged. The ECO's view and the
sign-off's disagree most on these paths from ``alu_subtract`` to the memory
write-data registers: the second round saw -1.034 ns where the first had
ended at +0.015 ns, and now +0.033 ns became -0.193 ns. This is open. The
next pass should read both views of one such path side by side before it
adds another round.
