Run full-7: useful skew aimed at the estimate's gap on the window close
======================================================================

Run full-7 keeps run full-4's placement and run full-6's repairs (0.35 ns of
setup margin after the tree and after global routing), and changes the
useful skew and the hold margin after it (commits ``b10e6f9`` to
``63f8800``). It answers run full-6's open items: lane 0's window close
(-0.605 ns, 31 endpoints), one hold endpoint on a skewed register (-0.017 ns)
and one SRAM output over its capacitance limit (67.03 fF).

Changes
-------

- ``flow/clock.tcl``: the skew brings each window-close register to 1.0 ns
  of estimated setup slack instead of 0.35 ns (run full-6's sign-off read
  this logic 0.6 to 0.95 ns below the estimate), leaves the paths it
  launches 0.35 ns, caps its clock at the mean arrival plus 1.1 ns instead of
  1.0 ns (run full-6's capped registers read 0.956 to 0.991 ns past the mean
  at sign-off, so the estimate's offset carries over), and the hold repair
  after it and after global routing works to 0.12 ns instead of 0.05 ns (run
  full-6's hold miss was 0.067 ns below the estimate).
- ``flow/skew.tcl``: a hold floor at the data pin, and one parasitic estimate
  at the end instead of one after every cell.
- SRAM pin buffers from a reach of 100 um instead of 200 um (run full-6's
  ``A_DOUT[59]`` had its one load at 122 um): 306 inputs and 71 outputs, 377
  buffers against 138.

Tries that were stopped
-----------------------

All three on the same build folder and placement, stopped by hand:

- full-7a (``b10e6f9``): a full parasitic estimate after each delay cell took
  16 s a register; stopped after 56 registers, 20 min into the tree stage.
  On run full-5's tree database, three registers read the same clock arrival
  after a cell with and without the full estimate (9 to 10 s each), so the
  estimate moved to the end (``e309935``).
- full-7b (``e309935``): a hold floor of 0.15 ns during the skew. It held
  lane 0's worst registers to one small cell or none (``integrators[9]`` one
  ``sd2_1``, ``integrators[7]`` none), and the tree ended at -0.85 ns
  (TNS -8.09 ns); stopped as global routing began.
- full-7c (``57d0b3a``): a hold floor of 0.0 ns. 502 cells on 392 of 443
  registers, tree at -0.37 ns (TNS -1.62 ns), but ``integrators[7]`` still
  took one ``sd2_1`` (0.29 ns, against 0.89 ns in run full-6); stopped as
  global routing began. Run full-6's hold repair had mended every skewed
  register but one, so the floor went to -0.5 ns (``63f8800``), which only
  stops a gross hold miss.

Stages
------

From the log of ``make signoff NUM_CORES=14 SIGNOFF_CORES=14
GDS_THREADS=14`` (commit ``63f8800``) on a copy of run full-6's build folder
through placement:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Note
   * - clock tree
     - -0.30
     - -1.31
     - 0.00
     - first repair as in run full-6 (971 endpoints, 728 hold buffers); skew: 506 cells on 392 of 443 window-close registers (``integrators[9]``, ``[14]`` and ``[7]`` at 0.88 ns, one ``sd3_1`` and one ``sd2_1`` each, since no cell fits below the cap; ``saturated_q[0]`` 0.89 ns against 0.59; ``integrators[1]`` 0.88 against 0.29); second repair: 13 buffers, 8 cells resized; 385 hold buffers at 0.12 ns; 377 SRAM pin buffers; 851 trunk nets (the nets from leaf buffers to delay cells count as trunks); the stage took 7 min
   * - global route
     - +0.30
     -
     -
     - the flow's global-route estimate; setup repair from -0.460 ns (157 endpoints under the margin) to +0.299 ns, one left under the margin, in 462 s with the hold repair (48 hold buffers); antenna repair 207 to 0 nets
   * - detailed route
     -
     -
     -
     - to 0 violations in nine passes (21,815 at the first); antenna rounds of 776 and 64 violations after repair, each back to 0; 0 antenna nets at the end

Sign-off
--------

The command's lines for the items that did not pass, as they reported::

   FAIL  electrical   19 of 21 items passed, 128 s
           fail pending/capacitance/func/slow_1p08V_125C: nothing fails under the pending row gouda_trk:electrical:capacitance/func/slow_1p08V_125C: remove the row
           fail pending/capacitance/shift/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
   FAIL  slack        35 of 38 items passed, 130 s
           fail pending/hold/func/fast_1p32V_m40C: nothing fails under the pending row gouda_trk:slack:hold/func/fast_1p32V_m40C: remove the row
           fail pending/hold/shift/fast_1p32V_m40C: nothing fails under the pending row ...: remove the row
           fail setup/func/slow_1p08V_125C: -0.44998 ns (at least 0), u_core/g_lane[0].u_lane/u_corr_l1/sums[19]$_DFFE_PN0P_/Q to u_core/g_lane[0].u_lane/u_close/integrators[9]$_DFFE_PN0P_/D; 9 of 12731 endpoints miss, by 1.549 ns in all
   PASS  clocks       13 of 13 items passed, 217 s
   OPEN  routing      5 of 6 items passed, 321 s
           fail top_layer: 31 nets above Metal5: ... (the 'tool:' row)

The four pending rows that run full-6 needed (hold and capacitance) had
nothing left to cover; they are removed, as the command asks.

Against run full-6:

.. list-table::
   :header-rows: 1

   * - Item
     - Run full-6
     - Run full-7
   * - Setup, func, slow
     - -0.605 ns, 33 endpoints, -9.55 ns
     - -0.450 ns, 9 endpoints, -1.549 ns
   * - Where the misses are
     - lane 0 window close 31, context inputs 2
     - lane 0 window close 7 (``integrators[9]`` -0.450, ``[8]`` -0.328, ``[12]`` -0.202, ``[7]`` -0.121, ``saturated_q[0]`` -0.113, ``[14]`` -0.082, ``[11]`` -0.081 ns), loop filter ``word[16]`` -0.137 ns, lane 1 context ``store_data[31]`` -0.035 ns
   * - Hold, worst at fast
     - -0.017 ns, one endpoint
     - +0.085 ns (func), +0.076 ns (shift)
   * - Electrical
     - one SRAM output at 67.03 fF
     - 19 of 19 items
   * - Port skew, shift, slow
     - met (0.991 ns)
     - met; window-close registers at most 0.971 ns past the mean of 2.531 ns (two lockup latches at 1.216 and 1.127 ns are not among the registers that the check counts)

Diagnosis
---------

Aiming the skew at the estimate's gap moved most of lane 0's window close
over: ``integrators[0]`` to ``[6]``, ``[10]`` and ``saturated_q[0]``'s worst
misses of run full-6 (-0.47 to -0.61 ns) are gone or under -0.12 ns. What is
left stands at one of the skew's two limits:

- ``integrators[9]``, ``[14]`` and ``[7]`` stand at the port-skew cap with
  0.88 ns of skew. Below the cap of 4.056 ns, 0.12 ns was left, and the
  smallest delay cell (``sg13g2_dlygate4sd1_1``, 0.18 ns at light load) does
  not fit; so the raise from 1.0 to 1.1 ns gave these three nothing.
- ``integrators[8]``, ``[12]`` and ``[11]`` stand at the slack of the paths
  they launch less 0.35 ns (0.99, 0.76 and 0.64 ns of launch slack in the
  estimate).

The hold margin of 0.12 ns and the SRAM pin buffers from 100 um mended the
hold and capacitance misses of run full-6.

Next: a finer step at the cap (a ``sg13g2_buf_1``, about 0.08 ns, after the
delay cells), which gives the three capped registers up to 0.1 ns; a launch
margin matched to what sign-off reads on the launched paths; and, for the
rest, a placement that keeps each window close compact and still routes.


The layout picture is ``runs/route.png``, the flow's final routing image of
this run.

The run's verdict and the items that ended after this record was first
written::

   PASS  lvs          27 of 27 items passed, 860 s
   PASS  drc          3 of 3 items passed, 3612 s
   SIGNOFF FAIL gouda_trk (not signed off): 26 passed; failed: slack, electrical; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Slack and electrical failed only on the four stale rows. With them removed,
``signoff run signoff/gouda_trk.toml --only slack,electrical -j 8 --out
build/signoff/recheck7`` on the same database read::

   OPEN  slack        35 of 36 items passed, 80 s
   PASS  electrical   19 of 19 items passed, 80 s

The project's own checks (``make -k signoff-own`` inside ``make signoff``):
scan-sim passes (6 chains of 993 flops, 12,306 bits), xcheck-sim passes
(1,337 samples), em-check passes (worst 81.2% of the 60% limit, VDD Metal1
rail), clock-check and layer-check pass (64,831 routed nets, 1,081,671
segments on Metal1 to Metal5), and trunk-check fails as before on pin
tapers: 848 trunk nets, 13,615 segments, 3,661 tapers at default width, at
most 3.78 um. The delay cells of the skew make each net from a leaf buffer
to a delay cell a trunk (848 against 617 in run full-6).
