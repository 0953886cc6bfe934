Runs full-3 and full-3x: setup in placement, shift hold and slew
=================================================================

Both runs take the RTL of the RTL freeze (commit ``782df83``). Run full-3x
keeps run full-2's placement and adds the fixes for run full-2's shift-hold
and slew misses (commit ``6f72cbe``, the flow on the main line). Run full-3
also places timing-driven, which answers run full-2's setup miss (-1.063 ns
on lane 0's window close), whose cause the trials below found in placement,
not in the wire estimate or the repair. Run full-3's flow is on branch
``td-place`` (commits ``b8c6340``, ``312a253`` and ``8b647c1``): it met setup
through the clock tree, but its global route did not converge, so it has not
reached the main line.

Why run full-2 missed setup
---------------------------

The worst path of run full-2 runs from lane 0's L1 correlator sum
``sums[24]`` through the window close's prompt compare, a select net with
1.2 ns of fanout buffers and a ripple of single-size cells
(``sg13g2_xnor2_1``, ``sg13g2_nand3_1``) to ``integrators[9]``. Read in
OpenSTA on run full-2's final database (trial p3, scripts in the scratch
build, not kept):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Slack of the worst path (ns)
   * - sign-off's extraction (its slow SPEF)
     - -1.063, the same as ``signoff run``
   * - placement estimate at sign-off's 1.12, final database
     - -1.086 (WNS -1.09 ns, TNS -6.82 ns)
   * - placement estimate at 1.12, global-route database
     - -1.086
   * - the flow's own global-route estimate, at the end of its repair
     - -0.141

The placement estimate follows sign-off within 25 ps; the global-route
estimate read the path 0.9 ns light, so the repair at global routing worked
against a figure that was not there. The cells did not change after global
routing. The path itself is long because lane 0's window close was spread
along its context memory: its cells stood from x = 405 um
(``integrators[9]``) to x = 1,448 um (``sums[24]``), and the adder ripple
ran east and west four times along the memory's pin edge. Lane 1, mapped from
the same RTL into different cells, met timing on its window close. Paths that
start at lane 0's integrators had 1.10 ns of slack; only those from the
correlator sums missed.

Trials on run full-2's placement and floorplan
----------------------------------------------

Each trial ran in a build folder of its own on four threads (scratch scripts,
not kept). The clock-tree trials started from run full-2's placement; the
placement trials from its netlist.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - full-2 (reference)
     - rebuffer chains stripped before the tree's repair
     - tree -1.16 ns, TNS -7.22 ns
   * - cts-b
     - rebuffer chains kept
     - tree -1.02 ns, TNS -7.96 ns, 736 hold buffers
   * - cts-c
     - rebuffer chains kept, setup margin 0.3 ns
     - tree -1.04 ns, TNS -9.38 ns, 754 hold buffers
   * - full-3x
     - flow of commit ``6f72cbe`` (below) on run full-2's placement
     - tree -1.15 ns, TNS -7.39 ns, 736 hold buffers; stopped in detailed
       routing once run full-3 had passed its tree
   * - close-region
     - each window close in a region of its own inside its lane
     - a 440 by 300 um region stopped global placement
       (``GPL-0301 Utilization 180.857 % exceeds 100%``: the placer counts
       the lane's memory, 87,178 um2, as fixed area inside it); a 640 by
       380 um region placed globally, then legalization stopped
       (``DPL-0017 cannot place instance
       u_core/g_lane\[0\].u_lane/u_pcode_l2/state\[19\]``)
   * - td-nofence
     - timing-driven global placement, no lane fences
     - placement WNS 0.00 ns, TNS 0.00 ns; tree repair found no setup
       violation; 1,603 and 1,120 lane cells outside their lanes; lane 0's
       window close from x = 409 to 1,073 um (10th to 90th percentile; run
       full-2: 489 to 1,428 um)

No repair after the tree mended the spread placement, and the timing-driven
placement removed the miss before any repair. Timing-driven placement stops
in its buffering while the lane fences are present (RSZ-2008, run full-2's
record), so run full-3 keeps the fences but fills them after global
placement.

What changed against run full-2
-------------------------------

* **Scan inputs timed for hold against mode shift's clock path**, **the
  test_mode net repaired** with its case analysis lifted for that repair, and
  **30% slew and 20% capacitance margins** from the tree on (commit
  ``6f72cbe``, both runs), for run full-2's shift-hold and slew misses.
* **Timing-driven global placement** (run full-3, commit ``b8c6340``). The floorplan
  creates each lane's region without members; global placement runs
  timing-driven; the post-placement hook puts each lane's cells into its
  region (23,042 and 23,005 cells) before scan stitching, so that every
  legalization after it keeps them in their lane. The legalization that
  pulled the strays in moved cells 13.7 um on average and 878.2 um at most.
* **A failed legalization is repeated with a reach of 1,000 um** (run
  full-3, commit ``312a253``). After the tree's repair, four hold buffers of the sample
  capture found no free site within the default reach::

     [INFO DPL-0035]  u_core/u_capture/hold26388
     [ERROR DPL-0036] Detailed placement failed.
     [legalize] DPL-0036; again with a reach of 1000 um

  The retry placed them, the farthest 517.8 um from where the repair put it.

Global routing
--------------

The first global route of run full-3 kept run full-2's layer adjustments
(0.65 on Metal2, 0.5 on Metal3, 0.15 above). It did not converge: after each
round of 30 congestion iterations 170 to 560 gcells still overflowed, and the
router took the double-width rule off one more clock net before the next
round::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_6_12_0_core_clk_pad_regs
   [INFO GRT-0102] Start extra iteration 1/30

Of the 2,273 overflow entries in its congestion reports, 1,875 were
vertical, and 436 of the last report's lay in gcells with no capacity at
all. Run full-2 had reached zero overflow in its third round. The route was
stopped in its sixth round, after 55 minutes, and started again with 0.5 on
Metal2, 0.4 on Metal3 and 0.1 above (commit ``8b647c1``). Its first round
ended at 421 overflowing gcells (1,759, 1,105, 652 and 504 after 5, 10, 15
and 20 iterations), and it was stopped there so that run full-3x could have
the machine.

The gcells with no capacity lie inside the two context memories (y = 749 to
806 um and 1,303 to 1,361 um), nine gcells deep, one column for each net
that the router drove straight through a memory: the memories span the west
785 um of each lane, and no vertical layer crosses them. A count on both
trees' databases (trial p3) shows the demand that the timing-driven
placement adds there:

.. list-table::
   :header-rows: 1

   * - Nets with pins on both sides of a context memory
     - Run full-2's placement
     - Run full-3
   * - lane 0's memory, all
     - 419
     - 521
   * - lane 0's memory, every pin west of its east end
     - 103
     - 139
   * - lane 1's memory, all
     - 423
     - 423
   * - lane 1's memory, every pin west of its east end
     - 217 (1 of the SPI bridge)
     - 310 (32 of the SPI bridge, 52 of the lanes)

A net whose pins all lie west of a memory's east end has to go round it, or
through it in the global router's eyes. Next: keep the SPI bridge and the
lanes' cells off the far side of the memories (a region for the bridge, or
the lane's own cells pulled from the memory's south side), judged at global
route before any detailed routing.

Run full-3 stages
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Note
   * - placement
     - 0.00
     - 0.00
     - -0.61
     - 17 min from the netlist on six threads (run full-2: 32 min on 12); floorplan check passed
   * - clock tree
     - -0.01
     - -0.08
     - 0.00
     - no setup violation before the repair; 682 hold buffers; 490 trunk nets
   * - global route
     - 
     - 
     - 
     - did not converge (above)

Run full-3x: routed and signed off in part
------------------------------------------

Run full-3x kept run full-2's placement, whose stamp did not change, and took
the tree and everything after it with the flow of commit ``6f72cbe``. Its
detailed route started on seven threads beside run full-3's global route, was
stopped after 17 minutes once run full-3 had stopped, and started again on 14
threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Note
   * - clock tree
     - -1.15
     - -7.39
     - 0.00
     - repair with the margins: 398 slew and 4 capacitance violations, 262 cells resized, 141 buffers; 736 hold buffers
   * - global route
     - -0.12
     - -0.2
     - +0.06
     - the flow's own global-route estimate (see above); no overflow after the first route's third round
   * - detailed route
     - 
     - 
     - 
     - 21,545 to 0 violations in eight passes; antenna rounds of 41 and 5 nets, each back to 0; 1 h 10 min on 14 threads

``make signoff SIGNOFF_CORES=14`` finished the GDS and started ``signoff
run`` at 23:07. Its lines for timing, electrical and routing::

   FAIL  slack        35 of 37 items passed, 360 s
           fail pending/hold/shift/*: nothing fails under the pending row gouda_trk:slack:hold/shift/*: remove the row
           fail setup/func/slow_1p08V_125C: -2.4592 ns (at least 0), scan_in[3] to u_core/g_lane[1].u_lane/dump_integrators_q[104]$_DFFE_PN0P_/SCD; 122 of 12731 endpoints miss, by 29.31 ns in all
   OPEN  electrical   9 of 19 items passed, 329 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core/g_lane[1].u_lane/u_ctx/u_sram/u_macro/A_BIST_WEN 0.7266 ns (at most 0.5952), u_core/g_lane[1].u_lane/u_ctx/u_sram/u_macro/A_BIST_ADDR[5] 0.7175 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_core/g_lane[1].u_lane/u_ctx/u_sram/u_macro/A_DOUT[49] 74.99 fF (at most 64), u_core/g_lane[1].u_lane/u_ctx/u_sram/u_macro/A_DOUT[60] 67.99 fF (at most 64)
   OPEN  routing      5 of 6 items passed, 780 s
           fail top_layer: 31 nets above Metal5: core_clk on TopMetal2 at 972.000 2128.000 um, ...

Against run full-2:

.. list-table::
   :header-rows: 1

   * - Item
     - Run full-2
     - Run full-3x
   * - Hold, shift
     - -0.075 ns at fast, 1 endpoint (``scan_in[0]``)
     - met at every corner
   * - Slew pins at slow
     - 11 (7 BIST pins of lane 1's context memory, ``u_pad_test_mode/p2c``)
     - 2 (``A_BIST_WEN`` and ``A_BIST_ADDR[5]`` of that memory)
   * - Capacitance pins at slow
     - 1 (``A_DOUT[49]``, 69.4 fF)
     - 2 (``A_DOUT[49]`` 74.99 fF, ``A_DOUT[60]`` 67.99 fF)
   * - Setup, func, slow
     - -1.063 ns, 77 endpoints, -15.18 ns
     - -2.459 ns, 122 endpoints, -29.31 ns
   * - Setup, func, slow, without the scan inputs
     - -1.063 ns
     - -1.116 ns (lane 0's window close)

The shift-hold fix worked, but it broke setup in mode func on all six scan
inputs but the first. Mode func bounds each scan input to a flop by one core
period (8.145 ns from the pin, a ``set_max_delay`` that the flow's SDC leaves
out so that hold gets repaired), and the flow, with 1.2 ns taken off every
scan input's minimum delay and that bound absent, padded the paths to chains
1 to 5 past it. The worst is ``scan_in[3]`` into lane 1: nine
``sg13g2_dlygate4sd3_1`` hold cells, two of them driving 88 and 150 fF of
wire, put the flop's scan data at 10.20 ns against 7.74. The five misses
are -2.459 ns (``scan_in[3]``), -1.157 ns (5), -0.783 ns (4), -0.740 ns (1)
and -0.677 ns (2). Next: take the 1.2 ns off only where mode shift clocks
the chain's head from another tree than the flow sees (chain 0), and give
the flow the mode's bound on the scan inputs as a maximum delay, so that hold
repair stops at it.

The other 117 endpoints: the window close (27 in lane 0, worst -1.116 ns,
and 8 in lane 1), lane 0's L1 P-code generator (27), the loop filter's record
word and state (28), lane 0's context stores (13), and lane 0's L2 carrier
and code NCOs (14). The electrical
misses left are on lane 1's context memory alone: two BIST inputs driven
from the BIST engine across the core, and two data outputs driving long
wires, which the memory's own output stage has to carry (a memory pin cannot
be resized), so a buffer has to stand at the pin. The test_mode pad's net
passes.

Routing has no open, short or rule marker; the one failing item is the
top-layer tool fault of the pending list, tried again with this run and
unchanged.

The run's other checks, in the order they reported: lock, design, size,
structure, placement, crossings, equiv, bench, grid, antenna, parasitics,
corners, coverage, macros, constrained, clocks, sdc, exceptions, gatesim (24
of 24), mutants (the same seven survivors as listed), power, ir (0.44% on
VDD, 0.40% on VSS), rtl and lvs (27 of 27) passed. DRC was still running
when this record was written, so the run has no verdict line.

The project's own checks ran beside it (``make -k signoff-own`` on the final
netlist): scan-sim PASS (6 chains of 993 flops, 12,306 bits), xcheck-sim PASS
(1,337 samples), em-check PASS (worst 80.6% of the 60% limit on a VDD Metal1
rail, 52.34 mA through the VDD pads), layer-check PASS (63,472 nets,
1,063,020 segments on Metal1 to Metal5), clock-check PASS (core_clk registers
0.400 ns of skew at slow), and trunk-check FAIL on the pin tapers only (603
trunk nets, 10,126 segments, 2,289 tapers at pins, none narrow elsewhere).
