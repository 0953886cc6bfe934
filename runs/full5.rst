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

Detailed routing, the final database, the GDS finish and ``signoff run``
were still running when this record was written.
