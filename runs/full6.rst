Run full-6: setup margin in the repairs and a cap on the useful skew
====================================================================

Run full-6 keeps run full-4's placement (run full-2's settings) and changes
the stages from the clock tree on (commit ``097b974``). It answers run
full-5's two open items: setup in mode func at the slow corner (-0.360 ns,
93 endpoints) and the port skew in mode shift that run full-5's useful skew
broke (1.828 ns against 1.2).

Diagnosis from run full-5
-------------------------

Both read on run full-5's databases with scratch scripts in the flow's
placement estimate at sign-off's wire factors (not kept):

- The 386 endpoints with less than 0.3 ns of setup slack at sign-off had a
  median of 0.15 ns more slack in the estimate, and the 93 that failed 0.49
  to 0.66 ns more. The global-route repair of run full-5 had closed to
  +0.001 ns on its own estimate (``repair_timing -setup_margin 0.0``, 366
  endpoints, 401 s by its log) where sign-off read -0.360 ns. The failing
  paths carried small cells that the estimate read fast: on the loop
  filter's ``state[3]``, a ``sg13g2_buf_1`` fanout buffer into 58 fF
  (0.509 ns at sign-off against 0.444 ns), a ``sg13g2_nand2_1`` into 69 fF
  (0.657 against 0.558). The repairs were working to the wrong target.
- Clock arrival: the estimate put the core-clock registers' mean at
  2.712 ns and lane 0's ``integrators[9]`` at 4.567 ns (1.854 ns past it);
  sign-off read 2.497 and 4.324 ns (1.827 ns past it). The offset from the
  mean carries over within 0.03 ns, so a cap on it in the estimate holds at
  sign-off.

Changes
-------

- ``flow/clock.tcl`` and ``flow/route.tcl``: the repairs after the tree and
  after global routing work to 0.35 ns of setup slack; hold keeps 0.05 ns.
- ``flow/skew.tcl``: the useful skew brings each window-close register to the
  same 0.35 ns, and caps each register's clock at the mean arrival of the
  core-clock registers plus 1.0 ns. Delay cells go in from the longest
  (``sg13g2_dlygate4sd3_1``, ``sd2_1``, ``sd1_1``) to fill what is left; each
  cell's delay is measured as it goes in, and a cell that overshoots the cap
  is taken out again.

Stages
------

From the logs of ``make signoff NUM_CORES=14 SIGNOFF_CORES=14
GDS_THREADS=14`` on the build folder of run full-4 (placement stamp held):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Note
   * - clock tree
     - -0.25
     - -1.71
     - 0.00
     - first repair: 971 endpoints under the margin, 259 cells resized, 166 buffers, 728 hold buffers; skew: mean arrival 2.956 ns, cap 3.956 ns, 23 cells on 19 of 22 registers (``integrators[9]``, ``[14]`` and ``[7]`` at the cap with one ``sd3`` and one ``sd2`` each); second repair: 22 endpoints, left at -0.232 ns on ``integrators[9]``; 13 hold buffers; 138 SRAM pin buffers; 620 trunk nets; the stage took 8 min
   * - global route
     - -0.10
     - -0.4
     - +0.058
     - the flow's global-route estimate; repair from -0.612 ns (439 endpoints under the margin) to -0.103 ns, 24 left under it, in 129 s; 3 hold buffers; antenna repair 209 to 0 nets
   * - detailed route
     -
     -
     -
     - to 0 violations; antenna rounds of 5 and 2 nets, each back to 0

Sign-off
--------

The command's lines for the items that did not pass::

   FAIL  electrical   17 of 19 items passed, 176 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/g_lane[0].u_lane/u_ctx/u_sram/u_macro/A_DOUT[59] 67.03 fF (at most 64)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_core/g_lane[0].u_lane/u_ctx/u_sram/u_macro/A_DOUT[59] 67.03 fF (at most 64)
   FAIL  slack        33 of 36 items passed, 178 s
           fail hold/func/fast_1p32V_m40C: -0.017136 ns (at least 0), u_core/g_lane[0].u_lane/u_ctx/load_data[26]$_DFFE_PN0P_/Q to u_core/g_lane[0].u_lane/u_close/integrators[14]$_DFFE_PN0P_/D; 1 of 12695 endpoints miss, by 0.01714 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.01714 ns (at least 0), ... the same path; 1 of 18667 endpoints miss
           fail setup/func/slow_1p08V_125C: -0.60507 ns (at least 0), u_core/g_lane[0].u_lane/u_corr_l1/sums[24]$_DFFE_PN0P_/Q to u_core/g_lane[0].u_lane/u_close/saturated_q[0]$_DFF_PN0_/D; 33 of 12732 endpoints miss, by 9.554 ns in all
   FAIL  clocks       13 of 14 items passed, 272 s
           fail pending/port_skew/shift/slow_1p08V_125C/scan_clk: nothing fails under the pending row gouda_trk:clocks:port_skew/shift/slow_1p08V_125C/scan_clk: remove the row
   OPEN  routing      5 of 6 items passed, 397 s
           fail top_layer: 31 nets above Metal5: ... (the 'tool:' row)

Against run full-5:

.. list-table::
   :header-rows: 1

   * - Item
     - Run full-5
     - Run full-6
   * - Setup, func, slow
     - -0.360 ns, 93 endpoints, -11.78 ns
     - -0.605 ns, 33 endpoints, -9.55 ns
   * - Where the misses are
     - loop filter 26, lane 0 window close 16, lane 0 context 13, lane 0 P-code 11, NCOs 23, others 4
     - lane 0 window close 31 (worst -0.605 ns), lane 0 context 1 (-0.095 ns), lane 1 context 1 (-0.027 ns)
   * - Port skew, shift, slow
     - 1.828 ns against 1.2
     - met; the three capped registers at 0.956 to 0.991 ns past the mean of 2.470 ns
   * - Hold, worst of both modes
     - +0.032 ns (fast)
     - -0.017 ns (fast), one endpoint
   * - Electrical
     - 19 of 19
     - one SRAM output at 67.03 fF against 64

Diagnosis
---------

The margin did what the diagnosis said everywhere but in lane 0's window
close: the loop filter, the P-code generator, the NCOs and nearly all the
context inputs now meet setup at sign-off. The window close is worse: with
its skew capped, the registers that took up to 1.6 ns of clock delay in run
full-5 now take at most 0.89 ns, and the paths into them are the same long
ripple through the compare, the select net and the adders, spread along the
context memory. The skew there was aimed at 0.35 ns of estimated slack, and
sign-off read 0.6 to 0.95 ns less on this logic (``saturated_q[0]``, skewed
by one ``sd3`` to +0.35 ns in the estimate, at -0.605 ns): its launching
register, a ``sg13g2_sdfrbpq_1``, drives 84 fF at 0.691 ns, and two
``sg13g2_xnor2_1`` drive 49 fF each at 0.584 and 0.425 ns. In mode shift the
port-skew figures of the capped registers (0.956 to 0.991 ns) confirm that
the estimate's offset from the mean carries over.

The hold miss is on a skewed register (``integrators[14]``, 0.956 ns late)
from the context load, 0.067 ns below the flow's estimate. The capacitance
miss is on a context-memory output whose one load lies 122 um away, under
the 200 um reach of the SRAM pin buffers; its route detours along the pin
edge.

Fix that followed: run full-7 (commits ``b10e6f9`` to ``63f8800``,
``runs/full7.rst``) aims the window close's skew at 1.0 ns of estimated slack
within the same launch margin and a cap of 1.1 ns, repairs hold to 0.12 ns
after the skew, and buffers SRAM pins from 100 um.
