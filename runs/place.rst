Placement on the designed floorplan
===================================

The runs below took the two-lane RTL through synthesis, floorplan, scan
replacement and stitching, and global and detailed placement with
``make place NUM_CORES=8``. Timing is estimated from placement at the slow
corner (1.08 V, 125 C) with ideal clocks.

First placement
---------------

The first placement did no timing repair, because timing-driven global
placement stops in its buffering inside the lane regions (RSZ-2008). The
report read::

   wns max -9.27
   tns max -4931.40
   wns min -0.61

The worst paths ran from the correlator sums through the window close to the
integrators, with 16 to 19 ns of delay, most of it in chains of weak fanout
buffers from ``repair_design``. Ahead of that run, three RTL paths had already
been shortened after a trial placement with repair: the code NCO's 32-bit
carry into the generator step and the odd-offset latch (-1.86 ns), the
``spi_mosi`` path through the address logic (-1.29 ns), and the window close.
The code NCO now registers the next pair's carries one cycle ahead, ``spi_mosi``
goes straight into a flop, and the window close compares against registered
thresholds and selects the upper integrator bits by the carry into bit 7.
Formal comparisons of the old and new code NCO and window close passed.

Setup repair at placement
-------------------------

``flow/place.tcl`` now runs ``repair_design`` and ``repair_timing -setup`` after
detailed placement and legalizes the new buffers into their lane regions.
Hold is left for the clock tree, whose insertion delays decide it. The report
read::

   wns max -0.36
   tns max -1.57
   wns min -0.61
   setup violations 22, hold violations 159

.. list-table::
   :header-rows: 1

   * - Figure
     - No repair
     - Setup repair
   * - setup WNS (ns)
     - -9.27
     - -0.36
   * - setup TNS (ns)
     - -4,931
     - -1.57
   * - failing setup endpoints
     - 1,853
     - 22
   * - hold WNS at the fast corner (ns)
     - -0.61
     - -0.61
   * - placed utilization
     - 55.6%
     - 55.7%

The target for this stage, within about 5% of the 8.145 ns period (no worse
than -0.41 ns), is met by this run and by the next.

Window close and SRAM reads
---------------------------

In the run with one repair, the worst window-close path (review finding R11)
had 7.77 ns of delay against 7.50 ns required (-0.27 ns)::

   u_core/g_lane[0].u_lane/u_corr_l1/sums[19] -> u_close/integrators[8]
   0.36  clock to Q                                       at 0.36
   1.34  threshold compare and its buffers                 at 1.70
   2.35  weight decode and its fanout to the integrators   at 4.05
   2.04  a chain of 19 rebuffer buf_1 cells                at 6.09
   1.68  adder and saturation select                       at 7.77

The chain of ``rebuffer`` cells is left by ``repair_timing`` on a side branch
and is not logic.

Rebuffer chains removed
-----------------------

``flow/place.tcl`` now removes every ``rebuffer`` cell after the first repair
(157 of them) and repairs again. The report read::

   wns max -0.29
   tns max -0.66
   wns min -0.61
   setup violations 12, hold violations 159

.. list-table::
   :header-rows: 1

   * - Figure
     - One repair
     - Chains removed, second repair
   * - setup WNS (ns)
     - -0.36
     - -0.29
   * - setup TNS (ns)
     - -1.57
     - -0.66
   * - failing setup endpoints
     - 22
     - 12
   * - worst window-close endpoint (ns)
     - -0.27
     - -0.05
   * - placed utilization
     - 55.7%
     - 55.7%

The worst endpoints are now the carrier NCOs' quadrant registers (-0.29 and
-0.20 ns): a 32-bit addition followed by the rounding of the top three bits.
Registering the rounded quadrant of the next sample a cycle ahead, as the code
NCO now does for its carries, is the next RTL step.

The SRAM read paths have slack. The context SRAM's clock to output at the slow
corner is 5.3 ns, and its output flops sit at the pins:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Arrival (ns)
     - Slack (ns)
   * - ``g_lane[1].u_lane/u_ctx/u_sram/rdata[42]``
     - 6.22
     - 1.33
   * - ``g_lane[0].u_lane/u_ctx/u_sram/rdata[49]``
     - 6.07
     - 1.47

Not checked here
----------------

Parasitics are estimated from placement, not extracted. Hold at the fast
corner (-0.61 ns at the SRAM data inputs) is repaired after the clock tree
and was not repaired in these runs. The clock tree, routing and sign-off were
not run on this placement.
