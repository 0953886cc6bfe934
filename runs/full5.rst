Run full-5: useful skew on the window close
===========================================

Run full-5 keeps run full-4's placement (run full-2's settings) and its
SRAM pin buffers, and adds useful skew on the window-close registers at the
clock tree (``flow/skew.tcl``, called from ``flow/clock.tcl``; commit
``8ef9a93``). It answers the one design item that run full-4 left open:
setup in mode func at the slow corner, -1.159 ns on lane 0's window close.

Why skew
--------

Run full-4's worst path runs from lane 0's correlator sum ``sums[24]`` to
the window close's ``integrators[9]``, through a compare, a select net with
fanout buffers and an adder ripple along the lane's context memory. No
repair after the tree shortened it. The same registers, though, launch paths
with slack to spare. Read on run full-4's tree database in the flow's
placement estimate at sign-off's wire factors (trial skew, a scratch script
on that database, not kept), 34 window-close registers missed setup at their
data pin, and the paths that they launch had at least 0.758 ns of slack:

.. list-table::
   :header-rows: 1

   * - Register
     - Setup slack at D (ns)
     - Worst slack of the paths it launches (ns)
   * - lane 0 ``integrators[9]``
     - -1.147
     - +1.923
   * - lane 0 ``integrators[14]``
     - -0.683
     - +1.551
   * - lane 0 ``integrators[7]``
     - -0.624
     - +1.402
   * - lane 0 ``integrators[8]``
     - -0.502
     - +1.002
   * - lane 0 ``saturated_q[0]``
     - -0.403
     - +5.443

Delaying such a register's clock moves slack from the paths it launches to
the path it captures. The tree builder ignores ``set_clock_latency`` on pins,
so the delay is built from delay cells on each register's own clock pin with
``insert_buffer -load_pins``. One ``sg13g2_dlygate4sd3_1`` there adds 0.541 ns
at the slow corner (measured on ``integrators[9]``). Each register gets
enough cells to cover its miss plus 0.1 ns, but never more than the slack of
the paths it launches less 0.25 ns. In the trial, 37 cells on the 34
registers took setup from -1.15 ns to -0.10 ns (TNS -0.60 ns) before any
repair; a setup and hold repair after them left -0.05 ns (TNS -0.05 ns) and
hold at +0.05 ns, with 35 hold buffers.

A first run that skewed too early (run full-5a)
-----------------------------------------------

Commit ``b091341`` took the skew ahead of the tree's first setup repair. At
that point the misses were those of the unrepaired tree::

   [skew] 794 cells on 440 window-close registers
   wns max -0.76
   tns max -4.30
   wns min -1.25

Hold repair then stopped short (``RSZ-0064 Unable to repair all hold checks
within margin``, 83 hold buffers for 6,243 endpoints), and global routing
began with 10,564 hold endpoints. The run was stopped there. Commit
``8ef9a93`` takes the skew after the first setup and hold repair, as the
trial did, and repairs setup and hold once more after it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Note
   * - placement
     - -0.50
     - -1.24
     - -0.60
     - run full-4's placement, kept by its stamp
   * - clock tree
     - -0.06
     - -0.14
     - 0.00
     - first repair as in run full-4 (740 setup endpoints, 710 hold buffers); then 31 skew cells on 28 window-close registers (3 cells on lane 0's ``integrators[9]``, 2 on two others, 1 on 24, none on one whose launched paths had no slack to give); second repair: 4 setup endpoints, 31 hold buffers; 138 SRAM pin buffers; 627 trunk nets
   * - global route
     - -0.19
     - -2.6 (start TNS)
     - +0.06
     - the flow's global-route estimate; 0 overflow; 109 slew violations repaired; 366 setup endpoints; 24 hold buffers; antenna repair 220 to 0 nets in four rounds; 18 min by its log

   * - detailed route
     - 
     - 
     - 
     - to 0 violations; antenna rounds of 29 and 1 nets, each back to 0

Sign-off
--------

``make signoff`` (the same invocation as run full-4's, on the same build
folder, whose placement stamp held) finished the GDS and ran ``signoff run``.
Its lines for the items that did not pass, as they reported::

   OPEN  slack        35 of 36 items passed, 129 s
           fail setup/func/slow_1p08V_125C: -0.35975 ns (at least 0), u_core/g_lane[0].u_lane/u_ctx/loading$_DFFE_PN0P_/Q to u_core/g_lane[0].u_lane/u_ctx/u_sram/u_macro/A_DIN[43]; 93 of 12732 endpoints miss, by 11.78 ns in all
   FAIL  clocks       12 of 13 items passed, 248 s
           fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.8277 ns (at most 1.2), u_core/g_lane[0].u_lane/u_close/integrators[9]$_DFFE_PN0P_/CLK at 4.324, mean 2.497; 3 of 5958 port registers over
   OPEN  routing      5 of 6 items passed, 324 s
           fail top_layer: 31 nets above Metal5: ...

Against run full-4:

.. list-table::
   :header-rows: 1

   * - Item
     - Run full-4
     - Run full-5
   * - Setup, func, slow
     - -1.159 ns, 111 endpoints, -18.85 ns
     - -0.360 ns, 93 endpoints, -11.78 ns
   * - Lane 0's window close, worst
     - -1.159 ns (``integrators[9]``)
     - -0.324 ns (``integrators[12]``)
   * - Hold, worst of both modes
     - +0.011 ns (fast)
     - +0.032 ns (fast)
   * - Port skew, shift, slow
     - met
     - 1.828 ns against 1.2 (three skewed window-close registers)
   * - Electrical
     - 0 pins over (row removed)
     - 19 of 19 items passed

The skew did what the trial showed on the window close, and the largest
miss is now elsewhere: the loop filter's record word and state (26
endpoints, worst -0.340 ns), lane 0's context memory data inputs from its
load select (13, worst -0.360 ns), lane 0's window close (16, worst
-0.324 ns), lane 0's L1 P-code generator (11, worst -0.251 ns), the carrier
and code NCOs of both lanes (23, worst -0.192 ns) and four others.

It broke one item that run full-4 passed. Mode shift times every scan
register as a port register, and the clocks check holds each one's clock
within 1.2 ns of the mean (2.497 ns at slow). The register with three delay
cells stands at 4.324 ns, and two of those with two cells at 3.753 and
3.734 ns; a lockup latch at 3.747 ns is not among the three that the check
counts (why has not been read). The cap that the flow needs is on each register's clock
arrival, not only on the slack it launches: at most the mean plus 1.1 ns,
which allows one ``sg13g2_dlygate4sd3_1`` on ``integrators[9]`` and leaves
about 0.6 ns of it for the repair or a smaller delay cell. That change has
not been made or run; the flow at the head of the main line is the one that
made this run.

LVS passed (27 of 27 items), as did rtl, ir, power, mutants, gatesim (24 of
24), electrical and every other item that had reported. With the two new
pending rows, ``signoff run --only clocks,slack --out build/signoff/recheck5``
on the same database reads both items as OPEN, each failing item under its
row. DRC and the project's own checks of this run had not reported when this
record was written; run full-4's stand in the README where this run has no
figure.
