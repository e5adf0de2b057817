RTL freeze
==========

The RTL is frozen at the state of commit 6659474, the last commit that
changed ``rtl/``. From here on an RTL change needs a reason from a report, a
review finding or a failing test, and its commit names that reason.

Reports read before the freeze
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Report
     - Finding
     - RTL change
   * - Quad placement and clock tree (quad_ring_outputs.rst, quad_place_3.rst)
     - The ring outputs and the ALU forwarding limited the quad
     - Made in 6ae758c and 6659474
   * - Flat timing on placed databases (runs/README.rst)
     - -0.154 ns from ``u_core/core_mode`` into the PE operands, on the RTL
       before 6659474
     - The core-mode copies of 6659474; to be confirmed by flat timing on
       routed data
   * - Top clock tree, wider logic channels (top_route_2.rst, run 8)
     - -0.453 ns from ``u_line_out.beat_index[0]`` through the row claim into
       ``u_op_input.skid_op[17]``, a path that crossed the die twice
     - None. It met timing (+0.62 ns after the tree) once placement spread
       the front end (run 9)
   * - Bench, coverage, mutants and faults at both levels
     - Three mutants survive that no port shows (README, open items)
     - None

The top scan chains are stitched by the flow, and their ports are already in
the RTL, so scan needs no RTL change. (This no longer holds, see the last
entry below.)

What the freeze does not cover
------------------------------

Flat timing has not yet run on routed data, and the top has not met timing at
global route, so the first closure reports after this pass may still call
for an RTL change. Such a change is then recorded here with its reason.

After the freeze
----------------

- Commit 1e0236c changes the bench, not the RTL: its check that ``op_ready``,
  ``lin_ready`` and ``lout_valid`` are low in core reset starts at the second
  clock edge of the power-up reset. Reason: sign-off's gate-level runs of the
  quad netlist failed at the first edge under random and all-ones initial
  values, because the bench holds ``rst_n`` low from time 0, so no falling
  edge triggers the asynchronous resets before that edge
  (runs/quad_route_3.rst).
- The top RTL now connects the quads' scan chains to each other and to the
  top's scan ports, through two lockup latches (``vpu_scan_lockup``), and the
  flow adds only the top's own flip-flops. Reason: sign-off's equiv and rtl
  checks of the routed top found 14 of 1,204 macro inputs, all quad
  ``scan_in`` pins, that the flow had rewired after synthesis, and
  ``[[inserted]]`` can declare only the top's own ports (the two 'tool:' rows
  of the pending list). Functional behaviour is unchanged, since a quad's
  flip-flops take their scan input only while ``scan_en`` is high (run record
  "vpu_top: full scan through the quads", section "Quad chains in the RTL").
