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

``signoff run`` on the ECO's database (DRC the longest
item, 4,055 s)::

   PASS  electrical   19 of 19 items passed, 232 s
   PASS  slack        36 of 36 items passed, 238 s
   OPEN  routing      5 of 6 items passed, 413 s
           fail top_layer: 31 nets above Metal5: core_clk on TopMetal2 at 972.000 2128.000 um, ... [open: tool: ...]
   PASS  lvs          27 of 27 items passed, 1114 s
   PASS  drc          3 of 3 items passed, 4055 s
   SIGNOFF OPEN gouda_trk (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The one open item is routing's top-layer item, the 'tool:' row of the pending
list (the command reads the 31 signal ports on the bond pads in TopMetal2 as
nets above Metal5); it was tried again with signoff 1.6d in this run and reads
the same 31 ports. ``--record`` wrote ``runs/signoff.csv``: 55,710 cells after
synthesis, 971,435 um2 of cells, 4,399,720 um of wire, 50.61 mW.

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

Own checks, power report and views
----------------------------------

* scan-sim passes: six chains of 978 flops, each traced and shifted with a
  walking one, 2,021 bits checked a chain.
* xcheck-sim passes: spi_miso, irq, tmark and the scan outputs known in all
  1,337 samples.
* em-check passes: worst the VDD Metal1 rail on the core's east edge at 95.1%
  of 60% of the LEF limit (81.2% in run full-11); TopVia1 24.5%.
* clock-check passes: core_clk rising-edge registers 2.106 to 2.694 ns at the
  slow corner (mean 2.468 ns), skew 0.588 ns.
* layer-check passes: 64,477 routed nets, 1,083,537 segments on Metal1 to
  Metal5.
* trunk-check fails on 245 pin tapers at the default width (core_clk 219 of
  9,850 segments on 544 trunk nets, smp_clk 18 of 625, spi_sck 8 of 226),
  longest 4.620 um, against 3,634 in run full-11. The pending row
  ``trunk_width`` keeps it, with three recorded attempts
  (``runs/trunk.rst``).
* The power report passed: 50.61 mW at the workload, IR drop 0.441% (VDD) and
  0.367% (VSS) at the workload, pad currents summing to the solved power.
* The hand-off views failed at commit ``b4dff91`` as in run full-14 (the views
  folder had no copy of the func mode's common SDC). At commit ``9c8b543``,
  which adds that copy and changes nothing that the flow or sign-off reads,
  ``make views`` on this run's database passed (31 signal pins in the
  abstract, the netlist and each model, 44 timing arcs a model, the GDS read
  back with one top cell), and ``make power-report`` and ``make
  integration-tables`` wrote the figures of the power and integration notes.

``make signoff`` therefore exited 2, on trunk-check and on the views step.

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
     - 2.106 to 2.694 ns
   * - Timing ECO edits
     - 15 cells resized, 3 buffers
     - 85 resizes on 66 cells, 1 buffer, 2 hold delay cells; 143 nets
   * - Setup after the ECO, func slow
     - +0.089 ns
     - +0.154 ns
   * - Trunk pin tapers at the default width (``make trunk-check``)
     - 3,634
     - 245 (longest 4.620 um)
