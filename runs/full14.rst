Run full-14: run full-13 repeated to its verdict
===============================================

Run full-14 is one invocation of ``make signoff NUM_CORES=12 SIGNOFF_CORES=12
GDS_THREADS=12`` at commit ``bbaced9`` in a fresh clone with an empty build
folder, on a new machine, started on 2026-12-23 at 19:45. Its flow is run
full-13's (commit ``47842d6``); the commits between change comments of four
flow scripts and records only.

Main flow
---------

The main flow repeats run full-13 stage for stage: no skew delay cell, 615 and
163 hold buffers at the tree, 38 at global route with 0 overflow, 0 detailed
routing violations, and the same trunk widening (1,985 of 2,242 default-width
segments on 580 nets; 257 left, 211 of them without room and 46 beside a stub
widened first). It reached its final GDS at 21:01 (1 h 16 min); detailed
routing took 42 min.

Stage times on 12 threads: synthesis 1 min, global placement 2 min, timing
repair at placement 7 min, detailed placement 5 min, clock tree 4 min, global
route 12 min, detailed route 42 min, final report 3 min.

Timing ECO
----------

The ECO reads sign-off's extraction of the main flow's database. Its first
reading is run full-13's ``signoff run --only slack`` figure, endpoint for
endpoint: lane 1's record sender to the loop filter's word at -0.524 ns and
lane 0's window close at -0.330 ns (``integrators[22]``). In mode func it made
42 resizes on 37 cells with the setup target of 0.1 ns, and read +0.103 ns
setup and +0.058 ns hold in its own view; in mode shift it added two delay
cells for hold at the capture synchronizers. 88 nets changed, and every signal
net was routed again within the main flow's guides (42 min).

Sign-off
--------

``signoff run`` on the ECO's database::

   FAIL  slack        35 of 36 items passed, 214 s
           fail setup/func/slow_1p08V_125C: -0.064278 ns (at least 0), u_core/g_lane[0].u_lane/u_close/below[1]$_DFF_PN0_/Q to u_core/g_lane[0].u_lane/u_close/integrators[22]$_DFFE_PN0P_/D; 3 of 12551 endpoints miss, by 0.107 ns in all
   OPEN  routing      5 of 6 items passed, 431 s
           fail top_layer: 31 nets above Metal5: ... [open: tool: ...]
   PASS  lvs          27 of 27 items passed, 1228 s
   PASS  drc          3 of 3 items passed, 4272 s
   SIGNOFF FAIL gouda_trk (not signed off): 26 passed; failed: slack; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other item passed (electrical 19 of 19, LVS 27 of 27, DRC 3 of 3, IR 2
of 2). Of the project's own checks, scan-sim, xcheck-sim, em-check, clock-check
and layer-check passed (64,476 routed nets, 1,083,603 segments on Metal1 to
Metal5), and trunk-check failed on 262 pin tapers at the default width (core_clk
233 of 9,856 segments on 544 trunk nets, smp_clk 24 of 629, spi_sck 5 of 241),
against 3,634 in run full-11. The power report passed (50.61 mW; VDD Metal1
rail at 95.0% of the derated current limit). The hand-off views stopped at the
first timing model: the views folder had no copy of the func mode's common SDC,
which the signed func SDC sources since the SDC split. With that file added to
the views (commit ``3fd7f59``), ``make views`` on this run's database passed:
31 signal pins in the abstract, the netlist and each model, 44 timing arcs in
each model, the GDS with one top cell and 57 layers.

Cause of the miss
-----------------

The ECO judges the nets that its edits change on their placement estimate and
every other net on sign-off's extraction. Lane 0's window close, whose select
nets fan out across the spread logic through four levels of buffers, reads
lighter on the placement estimate than once routed: the ECO's view gave the
worst window-close endpoint +0.103 ns, sign-off after the reroute -0.064 ns,
0.167 ns apart (in run full-11 the two were +0.100 and +0.089 ns). The ECO's
setup target of 0.1 ns did not cover that gap. Run full-15 edits cells up to
0.3 ns of setup slack in the ECO's view and repeats the ECO and sign-off.
