Closure from the window close: trials e1 to e4
==============================================

Runs full-10 and full-11 met setup only through useful skew and the timing
ECO. The skew put 506 delay cells on the clock pins of 392 of the 443
window-close registers, the tree's hold repair then added 728 and 385 buffers,
and without the ECO lane 0's window close missed by 0.45 ns at sign-off. Run
full-12 made a one-line RTL change (design review R16), and the hold buffers
that the skew forced overflowed global routing in lane 0. These trials look
for the cause at placement and after the tree, before any detailed routing.

Cause
-----

At placement, with ideal clocks, run full-11 missed setup on nine endpoints,
all in the window close, the worst lane 0's ``integrators[9]`` at -0.50 ns.
The path starts at the correlator's sum register, runs through the 9-bit
compare of the prompt sum with the three ``W_THRESH`` thresholds, the weight
decode, a select net with about 1.2 ns of fanout buffers that reaches all
twelve integrators, the operand select and the split adder, into the
integrator. The window close is 6,468 cells of lane 0's 21,148 and spreads
over most of the lane (x = 489 to 1,428 um, 10th to 90th percentile), so the
select net is long wherever its driver stands. After the tree the same path
read -1.126 ns, and the skew made up the rest.

The compare does not need to sit on that path. Its operands are the next
value of the sum register and ``W_THRESH``, which the old design registered
into the window close's threshold copies every cycle. The correlator now
offers the in-phase prompt sum's next value (the D input of its sum register),
and the window close compares it with ``W_THRESH`` and registers the three
results. The integrators update in exactly the same cycles as before, so slot
timing and the context protocol are unchanged and the architecture with them.
``make close-proof`` proves the new correlator and window close equal to the
frozen RTL's (commit ``782df83``) by k-induction from reset on every output
and every register but the retimed one, and ``make test-close-proof`` shows
the proof failing when the compare is off by one. Both run in CI.

Trials
------

Each trial ran the flow of its branch from synthesis (e1, e2) or from the
placement of e1 or e2 (e3, e4), on five or six threads, at the RTL with the
R16 fix and the retimed compare. Figures come from the stage logs and from
``scripts/layout/trial_figures.py`` on the placed database. The memory
crossings count the nets with pins both above and below a context memory
within its span, which the router must take round it.

.. list-table::
   :header-rows: 1

   * - Figure
     - full-11
     - e1
     - e2
     - e3
     - e4
   * - Floorplan
     - lane 1's memory between the lanes
     - as full-11
     - lane 1's memory on the core's north edge
     - as full-11
     - as e2
   * - Skew aim (setup slack)
     - 1.0 ns
     - 1.0 ns
     - 1.0 ns
     - 0.35 ns
     - 0.35 ns
   * - Setup at placement (WNS, endpoints)
     - -0.50 ns, 9
     - -0.04 ns, 1
     - -1.15 ns, 14 (a chain of 26 rebuffer cells, stripped at the tree)
     - from e1
     - from e2
   * - Lane 0 window close, x (um)
     - 489 to 1,428
     - 466 to 1,319
     - 439 to 1,321
     - from e1
     - from e2
   * - Lane 1 window close, x (um)
     - 569 to 1,344
     - 496 to 1,173
     - 507 to 1,454
     - from e1
     - from e2
   * - Nets across lane 0's and lane 1's memory
     - 133 and 226
     - 108 and 218
     - 126 and 4
     - from e1
     - from e2
   * - Setup after the tree and its repair, before skew
     - -1.126 ns
     - +0.328 ns
     - +0.125 ns
     - +0.328 ns
     - +0.125 ns
   * - Skew delay cells (registers)
     - 506 (392)
     - 424 (322)
     - 362 (291)
     - 0
     - 0
   * - Setup after the tree
     - -0.236 ns
     - +0.358 ns
     - +0.354 ns
     - +0.362 ns
     - +0.239 ns
   * - Hold buffers at the tree
     - 728 + 385
     - 615 + 258
     - 445 + 145
     - 615 + 163
     - 445 + 188
   * - Global route
     - 0 overflow; 157 setup and 53 hold endpoints, 48 hold buffers
     - stopped (e3 supersedes it)
     - 56 extra iterations and 10 clock nets off their rule, stopped
     - 0 overflow; 267 setup endpoints repaired to +0.358 ns, 373 hold
       endpoints, 38 hold buffers; 15 min
     - 39 extra iterations and 7 clock nets off their rule, stopped

The retimed compare removes the placement miss (-0.50 to -0.04 ns) and the
tree's (-1.126 to +0.328 ns), so the skew has nothing left to mend: at the
repair's own margin of 0.35 ns no window-close register needs a delay cell,
and the tree's hold buffers fall from 1,113 to 778. The old aim of 1.0 ns
came from run full-6, where sign-off read the spread window close 0.6 to
0.95 ns below the flow's estimate. The window close is still as wide as
before (the retiming shortens the path, it does not compact the logic), so
that gap is judged again at sign-off in the full run below, and the timing ECO
mends what is left.

Moving lane 1's context memory to the core's north edge (pins facing south)
removes the memory between the lanes: 4 nets instead of 218 have pins on both
sides of it. But global routing did not converge with it, with either skew
aim. The last congestion report of trial e2 has 2,738 of its 3,145 overflow
entries in lane 1 at and below the memory (x = 600 to 1,200 um, y = 1,600 to
1,900 um, the memory from y = 1,788 um), where the memory's pin edge, the
window close and the context engine now meet the north side's scan and clock
nets. The cause was not analysed further. Lane 0's memory still stands between the
sample capture and lane 0 over the west half of the lane. The plan of record's
floorplan stays, with the memory between the lanes listed as open.

Run full-13 takes the flow of trial e3 with the clock trunk widening step
(``runs/trunk.rst``) through ``make signoff`` from a clean checkout; it was cut
off in the timing ECO (``runs/full13.rst``), and run full-14 repeats it to the
verdict (``runs/full14.rst``).
