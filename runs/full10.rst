Run full-10: one make signoff from a clean checkout, the ECO routed within the main flow's guides
===============================================================================================

Run full-10 is one invocation of ``make signoff NUM_CORES=12 SIGNOFF_CORES=12
GDS_THREADS=12`` at commit ``53756aa`` in a fresh clone with an empty build
folder, started on 2026-12-23 at 06:29 and ended at 09:21 (2 h 52 min). The command now
signs the timing ECO's database by default (``VARIANT=eco``): the main flow
from synthesis to its final GDS, the timing ECO on its routed database, the
ECO's routing, the finishing step (seal ring and fill), ``signoff run`` with
``--record``, and the project's own checks. It answers run full-9's one new
miss, two loads of ``u_core/net7330`` over the slew limit at the slow corner.
All figures below are from the logs of this run unless a line names another.

The change
----------

Run full-9's ECO routed every signal net again after one fresh global route
on the ECO's placement. Comparing the guides in its databases
(``odb`` scripts reading ``getGuides`` of every net):

- the global route of the touched nets (``flow/eco_grt.tcl``) had left the
  main flow's guides on all 64,803 nets that still had their wires, and given
  new ones to the 28 touched nets that existed before and the 3 nets that the
  ECO created;
- the fresh global route of the reroute changed the guides of 14,290 nets;
  ``u_core/net7330`` went from 77 guides (2,923 um of guide edges) to 184
  (7,459 um), which is how its wire doubled.

``flow/eco_reroute.tcl`` now removes every signal wire and keeps those
guides (``ECO_GUIDES=keep``, the default; ``fresh`` repeats run full-9). The
untouched nets are then routed again within the guides on which the main
flow's slew, capacitance and timing repair at global routing was judged.

The run
-------

The main flow took 1 h 11 min to its final GDS (global routing 14.6 min,
detailed routing 30.9 min on 12 threads) and repeats run full-9 exactly: its
``3_place.odb``, ``4_cts.odb``, ``5_route.odb`` and ``6_final.odb`` are the same
files (``cmp``). The ECO's placement rounds and its global route repeat run
full-9's (``5_eco_placed.odb`` and ``5_eco_grt.odb`` are the same files): 15
cells resized and 3 buffers in the func round, +0.100 ns setup and +0.085 ns
hold in the view of the extracted wires under the flow's constraints, nothing
to repair in the shift round, 39 touched nets, all with guides.

The reroute removed the wires of 64,795 signal nets and found guides on all
64,834 nets of several pins. Detailed routing (31.3 min on 12 threads):

.. list-table::
   :header-rows: 1

   * - Pass
     - Run full-9 (fresh guides)
     - Run full-10 (kept guides)
   * - Detailed routing, violations after each iteration
     - 22,304, 5,655, 5,304, 293, 42, 22, 6, 6, 0
     - 21,953, 5,702, 5,210, 188, 10, 6, 6, 0
   * - Antenna rounds
     - 3,608 to 0, 348 to 0, 4 to 0
     - 21 diodes, then 431 to 0; 2 diodes, then 57 to 0; 0 antenna violations

Sign-off
--------

The command's verdict on the ECO's database::

   SIGNOFF FAIL gouda_trk (not signed off): 26 passed; failed: electrical; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

and the items that did not pass::

   FAIL  electrical   19 of 21 items passed, 162 s
           fail pending/slew/func/slow_1p08V_125C: nothing fails under the pending row gouda_trk:electrical:slew/func/slow_1p08V_125C: remove the row
           fail pending/slew/shift/slow_1p08V_125C: nothing fails under the pending row gouda_trk:electrical:slew/shift/slow_1p08V_125C: remove the row
   OPEN  routing      5 of 6 items passed, 351 s
           fail top_layer: 31 nets above Metal5 (the 'tool:' row)
   PASS  slack        36 of 36 items passed, 165 s
   PASS  drc          3 of 3 items passed, 3430 s
   PASS  lvs          27 of 27 items passed, 878 s

Electrical failed only on run full-9's two slew rows, which had nothing left
to cover; they are removed as the command asks (commit ``487d0d4``).

.. list-table::
   :header-rows: 1

   * - Item
     - Run full-9 (fresh guides)
     - Run full-10 (kept guides)
   * - Setup, func, slow
     - +0.077 ns
     - +0.089 ns
   * - Hold, worst
     - +0.076 ns (func, fast), +0.073 ns (shift, fast)
     - +0.086 ns (func, fast), +0.069 ns (shift, fast)
   * - Electrical
     - 17 of 19: two loads of ``u_core/net7330`` at 2.611 ns against 2.507 ns
     - every slew, capacitance and fanout item met (19 of 21 with the two stale rows)
   * - ``u_core/net7330``, extracted at the slow corner
     - 0.785 pF
     - 0.407 pF (run full-7: 0.415 pF)
   * - Port skew, shift
     - 0.967 ns
     - 0.970 ns
   * - Wire length, vias
     - 4,459,680 um
     - 4,375,776 um, 494,613 vias
   * - Cell area (without macros), utilization
     - 990,423 um2, 63.3%
     - 989,149 um2, 63.25%
   * - Power, static IR drop
     - 51.59 mW, 0.44%
     - 51.57 mW, 0.44%
   * - DRC, LVS
     - PASS (66 min), 27 of 27
     - PASS (57 min), 27 of 27

The ECO's own view (+0.100 ns setup under the flow's constraints) and
sign-off (+0.089 ns) now lie 0.011 ns apart, against 0.043 ns in run full-9:
the untouched nets keep the routes of the wires that the view was read from.

The project's own checks on the same database, run by the same command:
scan-sim (6 chains of 993 flops, 2,051 bits checked a chain), xcheck-sim
(spi_miso, irq, tmark known in 1,337 samples), em-check (worst 81.2% of the
limit on a VDD Metal1 rail; TopVia1 24.1%), clock-check and layer-check
(64,834 nets, 1,081,654 segments on Metal1 to Metal5) pass; trunk-check fails
on 3,634 pin tapers (longest 3.780 um; no narrow segment away from a pin),
as in every run. ``make signoff`` exits 2.

Clock figures of ``make clock-check`` at the slow corner (the flow's
extraction): core_clk registers on the rising edge 2.201 to 3.457 ns of
insertion (mean 2.518 ns), 1.256 ns of spread, which includes the tree
stage's useful skew on the window-close registers; smp_clk 1.506 to
1.666 ns; spi_sck 0.968 to 0.984 ns.

The stricter antenna deck
-------------------------

The kit's antenna deck with protection counted only through a diode (the
stricter copy given in the ihp-sg13g2 part of ``signoff help closing``), on the run's filled GDS
with KLayout on three threads: 20 minutes, 0 items in every category
(run full-4's GDS: three gates over the ratio of 200).

The pending list after the run
------------------------------

The two slew rows of run full-9 had nothing left to cover and were removed
(commit ``487d0d4``), which leaves routing's 'tool:' row as the only item
that stands between this database and SIGNOFF OPEN. A second ``signoff run``
of the ECO's database with the new list was started but stopped before it
ended, when the machine was replaced, and its results were lost with the
build folder. Nothing of it is counted here.
