Seventh ``make signoff``: release 1.1, and the first clean run at 50%
====================================================================

Two clean runs were started on 2026-12-23. The first rebuilt the design of
928b22d (the quad at 42%, the top of runs/make_signoff_6.rst) and is the run
of release 1.1. The second rebuilt the design with the quad at 50%
(ae97517) and was still in the quad's detailed route when this record was
written.

Release run (928b22d)
---------------------

Set-up:

- A fresh clone of 928b22d in its own folder under ``/var/cache``, with an
  empty ``build/`` and an empty ``HOME``.
- ``make signoff SIGNOFF_ARGS=--record`` ran from 19:34 to 21:46 UTC with
  ``CI=true`` set. It built both levels, quad then top, from synthesis. The
  quad's flow ran at 8 threads and the top's at 6.
- Both ``signoff run`` steps stopped at once with::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

  because ``--record`` is refused where ``CI`` is set. Flat timing and the
  summed IR check then had no sign-off reports to read and failed too.
- The nine check steps of ``make signoff`` (both sign-offs and the own
  checks) were then run one by one in the same folder, without ``CI``, from
  22:30 to 23:03 UTC at 8 threads. They were run one by one because a second
  ``make signoff`` in that folder merged the quad's GDS again and restarted
  the top from synthesis on the new timestamps. That second make was stopped
  during the top's floorplan. Its synthesis and floorplan outputs are
  rewritten by deterministic steps, and sign-off reads the top's
  ``6_final`` files, which it did not reach.
- ``runs/signoff.csv`` as written by ``--record`` is identical to the
  committed one, so every recorded figure of runs/make_signoff_6.rst was
  reproduced.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Result
   * - ``signoff-quad``
     - SIGNOFF PASS, 27 passed; setup +0.069 ns (ss), hold +0.063 ns (ff),
       15.40 mW, 32,889 cells
   * - ``signoff-top``
     - SIGNOFF OPEN, 30 passed, open: goals (die area 7,297,471 um\ :sup:`2`
       against at most 6,876,000, on the pending list of that commit); setup
       +0.017 ns, hold +0.049 ns, 166.40 mW, 12,796 cells
   * - ``flat-timing``
     - PASS at both corners; inside each quad +0.069 / +0.099 ns, ring hops
       at least +4.719 / +0.653 ns, quad to top +1.322 / +0.650 ns, top to
       quad +2.032 / +0.333 ns; insertion 5.497 ns; ring-register skew
       0.162 ns (ss) and 0.052 ns (ff)
   * - ``fourstate``
     - PASS, 61 samples of 10 control outputs, none X or Z
   * - ``scan-quad``, ``scan-top``, ``scan-pins``
     - PASS, 4 quad chains, 8 top chains
   * - ``check-channels``
     - PASS
   * - ``check-ir``
     - PASS, VDD 0.390%, VSS 0.350% summed (at most 3.0%)

Release commands, in the same folder:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command (UTC end)
     - Result
   * - ``signoff run signoff/vpu_quad.toml --release`` (23:08)
     - SIGNOFF PASS, 28 passed, record 17 of 17
   * - ``signoff run signoff/vpu_top.toml --release`` (23:28)
     - SIGNOFF FAIL, 31 passed, failed: goals (the die area, which the
       release bars do not take from the pending list); record 17 of 17
   * - ``make handoff`` (23:28)
     - 31 files in ``build/handoff`` with ``manifest.txt``; ``vpu_quad``
       marked signed off, ``vpu_top`` not signed off (verdict OPEN)

The same commands had first run straight after the failed sign-off steps,
with ``CI`` set. The quad's release then passed against the committed
record, the top's failed LVS because no quad report showed the macro clean,
and the hand-off stopped on 8 missing inputs. Those outputs were replaced
by the runs above.

Tag ``v1.1`` is 928b22d, the commit that this run built.

Run at 50% (ae97517)
--------------------

A fresh clone of ae97517, started at 21:38 UTC with ``CI=true`` and an empty
``HOME``. The quad's synthesis to global route ran at 3 threads and gave the
same databases as attempt A1 of runs/quad_recipes.rst (``3_1_place_gp_skip_io``
has A1's checksum, and global route ends at -0.141 ns with no overflow). The
detailed route at 8 threads then converged slowly:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 3
     - 5
     - 8
     - 10
   * - Violations, quad at 50%
     - 21,261
     - 6,122
     - 2,467
     - 1,199
     - 559
   * - Violations, quad at 42% (release run)
     - 25,009
     - 4,647
     - 308
     - 38
     - 11

At 00:27 UTC on 2026-12-24 it had finished iteration 14 with 253
violations (479 after iteration 11, 323 after 12, 283 after 13), and
iterations were taking 10 to 16 minutes. With the ECO rounds, the top's flow (about 1 h
45 min) and the sign-offs still to come, it could not end within this pass.
So release 1.1 is the run of 928b22d, and main's 50% design has no routed
result yet.

Top trial around the 50% quad
-----------------------------

To learn whether the 6.57 mm\ :sup:`2` top closes, the top's flow was taken
past global route in ``build/top_A1`` (4 threads), on quad views that
``make quad-abstract QUAD_ABSTRACT_SOURCE=4_cts`` wrote from attempt A1 after
its clock tree. These are not the views of a routed quad, so the figures only
show the direction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, ss (ns)
     - Hold, ff (ns)
     - Slew pins
     - Route violations
   * - Global route (flow's report)
     - +0.321
     - +0.019
     -
     -
   * - Detailed route (ECO pre-round report)
     - -0.223
     - -0.044
     - 188
     - 0
   * - ECO round 1
     - -0.005
     - +0.055
     - 125
     - 0

The 42% top of the release run started its ECO at -1.258 ns. The second ECO
round stopped before routing::

  [ERROR DRT-0218] Guide is not connected to design for net u_lane1/_0879_
  [ERROR DRT-0218] Guide is not connected to design for net u_lane1/_0880_

Both are nets that the round's slew repair gave new guides. The cause was
not read in this pass, and the rounds after it did not run.

Two clean runs before it were stopped. One, of 7cb181a, crashed in the
quad's global route (runs/quad_recipes.rst, section Register files at 50%).
The other, of 5df897f, was stopped during placement when the thread counts
were split (ae97517).
