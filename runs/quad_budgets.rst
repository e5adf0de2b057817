Quad budgets, revised once
==========================

The quad's first budgets were derived from the floorplan. Flat timing of both
routed levels showed which port groups cross the die in more than their
share, so each group was revised once from that slack before the quad was
rebuilt. The revised set is in ``constraints/vpu_quad.sdc`` and in force, the
first set stays beside it (``QUAD_BUDGETS=first``), and the table with the
reason for each group is in the design plan, section Ports and budgets.

Source
------

``make flat-timing`` on the routed quad and top of commit 73d2188, with
sign-off's netlists and SPEF of both levels, in func, setup at ss_100C_1v60
and hold at ff_n40C_1v95. The budget report of ``scripts/flat_timing.tcl``
gives, for each quad and port group, the latest outside delay counted from
the mean clock arrival at the quad's registers. The figures are the worst of
the four quads. The constraints of commit 9d0e40b (the revised set, with the
static ``quad_id`` and the top's untimed ``scan_out`` setup in func) were
read on the same databases.

.. list-table::
   :header-rows: 1
   :widths: 22 12 28 12 26

   * - Group
     - First
     - Outside delay (worst quad)
     - Revised
     - Slack in flat timing
   * - ``op_*`` in
     - 4.0 ns
     - 7.030 ns (``u_quad3``)
     - 7.5 ns
     - met with the first quad
   * - ``ctl_*`` in
     - 4.0 ns
     - 7.467 ns (``u_quad3`` ``ctl_mimd``)
     - 5.5 ns
     - +0.419 ns, the worst top-to-quad path
   * - ``rst_n`` in
     - 4.0 ns
     - 3.630 ns
     - 4.0 ns
     - met
   * - ``mem*_rdata`` in
     - 3.5 ns
     - 3.160 ns
     - 3.5 ns
     - met
   * - ``mem*_`` out
     - 5.0 ns
     - 3.414 ns
     - 5.0 ns
     - met
   * - ``st_*`` out
     - 4.0 ns
     - 6.126 ns
     - 6.5 ns
     - met
   * - ``quad_id`` in
     - 1.0 ns
     - no timed path, 8 tie-cell loads
     - setup not timed
     - -0.277 ns in the quad's own sign-off with the first set
   * - ``scan_in`` hold (func)
     - 40%
     - minimum outside delay 0.231 ns or more elsewhere
     - 40%
     - -1.043 ns with the first constraints, +0.567 ns with those of 9d0e40b
   * - ``scan_out`` setup (func)
     - 40%
     -
     - 40%
     - -1.403 ns with the first constraints, +2.591 ns with those of 9d0e40b

Cause and choice
----------------

The broadcast register and the status registers serve all four quads from
the south strip, so their wires to the upper quads took about 3 ns and 2 ns
more than the first share. Both ends are registers inside the quad (``op_q``
in the quad control, ``halted``, ``trap`` and ``running`` in the core), so
the quad gives up that time without a path of its own growing past 4.5 ns.
``ctl_halt`` is different, since it enters the core's next-state logic
without a register, and the quad needs about 6.1 ns inside for it. Its
budget was therefore raised only to 5.5 ns, and the top must bring
``ctl_*`` to the quads within that. The groups that met their budgets keep
them, with the margins that the SRAM's estimated arcs call for.

What is not yet shown
---------------------

The flat timing of the rebuilt quad and top on the revised set is in the run
record of the final flat timing. Until it has run, the revised budgets rest
only on the figures above, taken with the first quad inside.
