Second routed chip: timing closed before routing
================================================

Run full-2 took the RTL of the RTL freeze (commit ``782df83``) from a clean
build folder, on a new machine, through the main flow to the merged GDS. It
replaces the timing ECO on a routed database as the way to close timing: the
ECO's routing rounds never converged (runs eco-2 to eco-4, see the record of
the timing ECO), and run full-1 had closed detailed routing with no violation
in one pass of the main flow.

What changed against run full-1
-------------------------------

Each change answers a cause that sign-off found in run full-1 (see the record
of the first routed chip, *Sign-off timing and why it differs*):

* **Wire estimate per corner** (``flow/layer_rc.tcl``,
  ``flow/layer_rc_tree.tcl``). Sign-off writes its slow SPEF with the
  extracted capacitance times 1.12 and its fast one times 0.88; the flow had
  estimated every wire at the platform's values. Placement now estimates at
  1.4 times the platform's capacitance at the slow corner (the 1.25 tail of
  the placement estimate against run full-1's extraction, times 1.12), and
  from the clock tree on the flow takes sign-off's own 1.12 and 0.88.
* **Edges held to 1 ns** in the flow SDC. Run full-1's worst paths were
  single-size cells (``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``) driving a
  millimetre with 2.8 ns edges, and reset buffers with 2.7 ns edges.
* **Cross-tree hold in the flow.** Mode func cuts hold between the clock
  trees, so run full-1 never repaired the paths that mode shift times on one
  clock (-2.20 ns at ``scan_in[0]``). The flow SDC now keeps those hold
  checks with the trees' edges aligned; sign-off's constraints are
  unchanged.
* **Tie cells beside their SRAM pins**, moved at placement (656 cells), as the
  ECO had moved them; run full-1's tie cells drove up to a millimetre of
  Metal2 into SRAM pins.

First try, with 1.4 through global routing (run full-2a)
--------------------------------------------------------

Run full-2a (commit ``6576d23``, 12 threads) used the factor of 1.4 at every
stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Note
   * - placement
     - -0.50
     - -1.24
     - 9 endpoints; 656 tie cells moved; 88 rebuffer cells stripped
   * - clock tree
     - -2.02
     - -435.39
     - 852 endpoints after repair; 740 hold buffers (5,634 hold endpoints before)
   * - global route
     - -1.00
     - -34.5
     - 112 endpoints after repair; 1,340 hold endpoints; then stopped

Global routing stopped after the repair::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The first global route had needed 23 extra congestion iterations to reach
zero overflow, and the incremental route after the repairs could not clear
what their buffers added. The worst path, from a lane's L1 correlator sum
``sums[20]`` to the window-close integrator ``integrators[9]``, did not move
in the tree's repair (-1.994 ns from the first iteration to the last).

Run full-2 (commit ``91ff90a``) kept full-2a's placement, whose stamp did not
change, and took the tree and everything after it at sign-off's factors, on
14 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Note
   * - placement (full-2a)
     - -0.50
     - -1.24
     - -0.60
     - estimate at 1.4; hold is repaired after the tree
   * - clock tree
     - -1.16
     - -7.22
     - 0.00
     - 28 endpoints; 707 hold buffers; 606 trunk nets at double width
   * - global route
     - -0.141
     - -0.2
     - +0.058
     - 2 endpoints; no overflow; antenna violations 16 to 0 in five rounds

The window-close path
---------------------

The worst endpoint at every stage is ``integrators[9]`` of lane 0's window
close. Its path has 8.6 ns of data delay after the tree, of which 1.8 ns are
five wire buffers: the window-close cells of lane 0 are spread across the
whole lane (x from 390 to 1,563 um in a lane 1,162 um wide), and the path
runs east and west four times between ``sums[20]`` at x = 1,428 um and
``integrators[9]`` at x = 405 um (trial p2, cell locations read from the tree's
database). Global placement is wirelength-driven here (timing-driven placement
stops in its buffering inside the lane fences, RSZ-2008), so nothing keeps
the chain together. This is listed as an open weakness of the floorplan.
