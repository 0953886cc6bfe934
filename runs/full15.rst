Run full-15: the release run
============================

Run full-15 is one invocation of ``make signoff NUM_CORES=12 SIGNOFF_CORES=12
GDS_THREADS=12`` at commit ``b4dff91`` in a fresh clone, started on
2026-12-23 at 22:08. Its one change against run full-14 is the timing ECO's
setup target (0.3 ns instead of 0.1 ns, ``runs/full14.rst``). The build
folder was a copy of run full-14's flow results: every stage of the main flow
and the ECO's extraction found its recorded input hash unchanged and was not
run again, so the run redid the ECO's rounds, its reroute, the finished GDS,
``signoff run``, the own checks, the power report and the views. The main flow
is therefore run full-14's, which was built from an empty build folder at
commit ``bbaced9`` and which repeats run full-13 stage for stage.

Timing ECO
----------

In mode func the ECO made 85 resizes on 66 cells and added one buffer (25 of
the cells in lane 0's window close, 31 in the two lanes' record senders and
their fanout, 6 at lane 0's context memory input, 4 in the loop filter). Its
view then read +0.301 ns setup and +0.058 ns hold. In mode shift it added the
same two delay cells as run full-14. 143 nets changed, and every signal net
was routed again within the main flow's guides (route finished at 22:56).

Sign-off
--------

@@SIGNOFF@@

Setup in mode func at the slow corner is +0.154 ns, at lane 0's window close
(``below[1]`` to ``integrators[22]``); the ECO's view had read it +0.301 ns,
so sign-off's extraction after the reroute reads these nets 0.147 ns heavier
than the ECO's estimate, as in run full-14 (0.167 ns). Hold is +0.059 ns in
mode func and +0.048 ns in mode shift, both at the fast corner.

.. list-table:: Worst slack at sign-off (``timing/MODE/CORNER/sta.tsv`` of the run's output folder)
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func, slow
     - +0.154
     - +0.195
   * - func, typical
     - +1.549
     - +0.172
   * - func, fast
     - +1.764
     - +0.059
   * - shift, slow
     - +13.106
     - +0.195
   * - shift, typical
     - +16.419
     - +0.117
   * - shift, fast
     - +17.027
     - +0.048

@@OWN@@

Closure figures against run full-11
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run full-11
     - Run full-15
   * - Window close setup at sign-off's extraction, before the ECO
     - -0.45 ns (the ECO's first reading, as in runs full-7 and full-10)
     - -0.330 ns (run full-13's ``signoff run --only slack`` on the main
       flow's database; the ECO's first reading in runs full-14 and full-15
       is the same)
   * - Worst setup before the ECO
     - -0.45 ns, window close
     - -0.524 ns, lane 1's record sender to the loop filter
   * - Skew delay cells (registers)
     - 506 (392)
     - 0 (0)
   * - Hold buffers: tree, tree repair, global route
     - 728, 385, 48
     - 615, 163, 38
   * - core_clk insertion at the rising-edge registers, slow corner
     - 2.201 to 3.457 ns
     - @@INSERTION@@
   * - Timing ECO edits
     - 15 cells resized, 3 buffers
     - 85 resizes on 66 cells, 1 buffer, 2 hold delay cells; 143 nets
   * - Setup after the ECO, func slow
     - +0.089 ns
     - +0.154 ns
   * - Trunk pin tapers at the default width (``make trunk-check``)
     - 3,634
     - @@TRUNK@@
