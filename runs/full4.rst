Run full-4: the scan-input bound and buffers at the SRAM pins
=============================================================

Run full-4 takes the RTL of the RTL freeze (commit ``782df83``) from an empty
build folder on a new machine through the main flow to the finished GDS, and
signs it off with ``make signoff``. It answers the two faults that run full-3x
left in the pending list besides the window close: the scan inputs of chains
1 to 5, which the flow had padded past mode func's bound, and the slew and
capacitance misses on lane 1's context memory. Placement is the main line's
(run full-2's settings); the flow from the clock tree on is that of commit
``e3d76cd``.

How it was run
--------------

``make place NUM_CORES=12`` built synthesis, floorplan and placement from the
empty build folder on twelve threads, the count with which run full-2's
placement was made, and it came out the same (placement WNS -0.50 ns, TNS
-1.24 ns, hold -0.60 ns; floorplan check passed; 17 minutes from the RTL).
``make signoff NUM_CORES=14 SIGNOFF_CORES=14 GDS_THREADS=14`` then took the
same build from the clock tree to the sign-off run and the project's own
checks. The tree stage stopped twice before it ran through, both times in the
new SRAM pin step (below): once on a variable that the stage's environment
does not carry (``MACRO_PLACE_HALO``; commit ``0d62d85`` places the buffers
at a fixed 11 um from the macro edge), and once in ``repair_design``
(``RSZ-3006 Failed to insert buffer before loads``, since the buffers were
held with ``set_dont_touch``; commit ``e3d76cd`` drops that).

What changed against run full-3x
--------------------------------

* **Hold offset on chain 0 only.** Run full-3x took 1.2 ns off every scan
  input's minimum delay for chain 0's shift hold; chains 1 to 5 begin on
  core-clock registers, whose clock path is the same in both modes, and need
  no offset. ``flow/clock.tcl`` now sets it on ``scan_in[0]`` alone.
* **Mode func's scan-input bound in the flow.** Mode func bounds each scan
  input by one core period without clock latency (``set_max_delay 8.145
  -ignore_clock_latency``); the flow's SDC leaves that out so that hold gets
  repaired. ``flow/clock.tcl`` adds the bound after reading the SDC, so the
  hold repair stops at it.
* **Buffers beside the SRAM pins whose nets reach far**
  (``flow/sram_pins.tcl``, called from ``flow/clock.tcl`` ahead of
  ``repair_design``). An SRAM pin accepts edges of 0.595 ns and its outputs
  64 fF, against 2.5 ns for the standard cells. The context memories are
  785 um wide with every pin on one edge, so a net whose other end lies past
  the memory is routed round its end, while the placement estimate draws it
  straight: in run full-3x sign-off read 0.727 ns at ``A_BIST_WEN`` of lane 1's
  memory where the placement estimate read 0.147 ns. Every SRAM input whose
  driver lies more than 200 um away (pin to pin, Manhattan) gets a
  ``sg13g2_buf_2`` that drives that pin alone, and every SRAM output with a
  load more than 200 um away a ``sg13g2_buf_4`` that drives all its loads,
  placed 11 um beyond the macro edge in line with the pin for the legalizer
  to settle. The reach was read off run full-2's placement before the run
  (trial sramtry, a scratch script on the placed database, not kept):

  .. list-table::
     :header-rows: 1

     * - Reach (um)
       - SRAM inputs beyond it
       - SRAM outputs beyond it
     * - 100
       - 308
       - 71
     * - 150
       - 209
       - 37
     * - 200
       - 118
       - 20
     * - 300
       - 43
       - 0

  At 200 um the list holds every pin that failed in run full-3x (the
  nearest, ``A_DOUT[49]``, at 232 um) and 138 pins in all. The same trial
  inserted the 138 buffers and legalized them. In run full-4 all 138 were
  still in the global-route database, 10.6 to 32.3 um from their pins
  (median 16.5 um).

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
     - run full-2's placement, rebuilt; 12 threads; 17 min from the RTL
   * - clock tree
     - -1.15
     - -7.39
     - 0.00
     - 138 SRAM pin buffers; repair with the margins: 397 slew and 1 capacitance violations, 262 cells resized, 137 buffers; 77 rebuffer cells stripped; setup repair on 740 endpoints left -1.15 ns; 710 hold buffers; 606 trunk nets
   * - global route
     - -0.29
     - -5.5 (start TNS)
     - +0.05
     - the flow's global-route estimate, which reads the window close light (run full-3x's record); 0 overflow; 133 slew, 1 fanout and 1 capacitance violations repaired; 403 setup endpoints; 7 hold buffers; antenna repair 205 to 0 nets in four rounds; 12 min by its log
   * - detailed route
     - 
     - 
     - 
     - 21,998 to 0 violations in nine passes; antenna rounds of 38, 5 and 1 nets, each back to 0; 35 min on 14 threads

The tree stage printed ``[clock] 0 SRAM pin buffers in place`` after its
repair: the count's name pattern missed the module path in front of each
buffer's name, while the database held all 138. Commit ``fa4c86e`` mends the
pattern; it changes only that line of the log.

Sign-off
--------

``make signoff`` finished the GDS (seal ring, metal fill, Activ and GatPoly
fill) and ran ``signoff run signoff/gouda_trk.toml --record`` on it, then the
project's own checks. The whole target took 2 h 16 min from the placed
database (13:47 to 16:03 by the machine's clock), of which detailed routing
took 35 min by its log and the command about 72, DRC alone 64. Its lines for the
items that did not pass::

   FAIL  electrical   19 of 20 items passed, 154 s
           fail pending/*: nothing fails under the pending row gouda_trk:electrical:*: remove the row
   OPEN  slack        35 of 36 items passed, 157 s
           fail setup/func/slow_1p08V_125C: -1.1585 ns (at least 0), u_core/g_lane[0].u_lane/u_corr_l1/sums[24]$_DFFE_PN0P_/Q to u_core/g_lane[0].u_lane/u_close/integrators[9]$_DFFE_PN0P_/D; 111 of 12731 endpoints miss, by 18.85 ns in all
   OPEN  routing      5 of 6 items passed, 409 s
           fail top_layer: 31 nets above Metal5: core_clk on TopMetal2 at 972.000 2128.000 um, ...
   PASS  drc          3 of 3 items passed, 3814 s
   SIGNOFF FAIL gouda_trk (not signed off): 26 passed; failed: electrical; open: routing, slack; not applicable: frozen, rebuilt, levels, faults, record

The electrical item failed only on its pending row: every slew, capacitance
and fanout item passed, so the row is gone from the pending list. With the
row removed, ``signoff run --only electrical,slack,routing --out
build/signoff/recheck`` on the same database reads ``PASS electrical 19 of
19 items passed``, and slack and routing unchanged.

Against run full-3x:

.. list-table::
   :header-rows: 1

   * - Item
     - Run full-3x
     - Run full-4
   * - Setup, func, slow
     - -2.459 ns, 122 endpoints, -29.31 ns
     - -1.159 ns, 111 endpoints, -18.85 ns
   * - Worst scan-input slack, func, slow
     - -2.459 ns (``scan_in[3]``)
     - +0.562 ns (``scan_in[0]``)
   * - Hold, every mode and corner
     - met
     - met, worst +0.011 ns (func and shift, fast)
   * - Slew pins at slow
     - 2 (``A_BIST_WEN``, ``A_BIST_ADDR[5]`` of lane 1's context memory)
     - 0
   * - Capacitance pins at slow
     - 2 (``A_DOUT[49]``, ``A_DOUT[60]`` of that memory)
     - 0
   * - DRC
     - not finished
     - PASS, 3 of 3 items, 0 violations, 64 min; the 626 Pad.fR markers where the bond pads meet their I/O cells are noted and not counted by the command
   * - LVS
     - 27 of 27
     - 27 of 27

The setup endpoints left: lane 0's window close (27 integrators, 4
saturation flags; worst -1.159 ns), lane 0's L1 P-code generator (22), the
loop filter's record word and state (24, worst -0.333 ns), lane 0's context
memory data inputs from its load select (11, worst -0.446 ns), lane 0's L2
carrier NCO (8), lane 1's window close (12) and three single endpoints. Every
other mode and corner meets setup.

The run's other checks passed: lock, design, size, structure, antenna,
placement, crossings, bench, equiv, grid, parasitics, corners, constrained,
clocks, sdc, coverage, exceptions, macros, gatesim (24 of 24, memory BIST
among them), power (50.78 mW), mutants (the same seven survivors), ir (0.44%
on VDD, 0.40% on VSS), rtl, lvs (27 of 27), drc and goals.

The project's own checks (``make -k signoff-own`` on the final netlist, from
the same target): scan-sim PASS (6 chains of 993 flops, 12,306 bits),
xcheck-sim PASS (3 control outputs known in 1,337 samples), em-check PASS
(worst 80.6% of the 60% limit on a VDD Metal1 rail, vias at most 23.8% on
TopVia1, 52.37 mA through the five VDD pads), layer-check PASS (63,620
routed nets, 1,067,259 segments, all on Metal1 to Metal5), clock-check PASS
(62.4% of the core under cells and macros, 59.8% of the rows under cells;
core_clk registers on the rising edge 2.168 to 2.595 ns of insertion, 0.427
ns of skew at slow; smp_clk 1.520 to 1.685 ns, 0.164 ns; spi_sck 0.958 to
0.976 ns, 0.018 ns), and trunk-check FAIL on the pin tapers only (603 trunk
nets, 10,096 segments, 2,277 tapers at pins, all Metal2 and at most 3.78 um
long, none narrow elsewhere).

The layout picture is ``runs/route.png`` (the flow's final routing image of
this run).

Antennas behind higher metal
----------------------------

The copy of the kit's antenna deck that counts protection only through a
diode (built at run time outside the repository, as in run full-2's record)
read run full-4's filled GDS in 25 min on four threads and found three gates
over the cumulative ratio of 200 (Ant.b), each reported on every layer from
Metal3 up, twice (30 markers):

.. list-table::
   :header-rows: 1

   * - Gate at (um)
     - Largest share
     - Cumulative ratio
   * - 741.44, 498.7 to 501.3 (inside the L1 sample buffer memory)
     - Metal3 180.9
     - 216.1
   * - 713.90, 498.7 to 501.3 (inside the L1 sample buffer memory)
     - Metal3 180.9
     - 209.3
   * - 419.86, 1,765.9 to 1,768.4 (lane 1, at the core's west edge)
     - Metal3 141.2
     - 200.3

The first of them stood in run full-2's GDS too (214.6); run full-2's gate
in lane 1 at 200.3 is gone and a new one of the same ratio stands at the
west edge. Neither the command's antenna check nor the kit's deck fails them.
They stay listed as a weakness.

A trial on the window close
---------------------------

Trial close-region-2 (branch ``close-region``, build folder of its own, four
threads, beside the sign-off run) gave each lane's window close a region of
its own, 560 by 400 um above the memory's pins, and drew the lane's region in
four boxes round it, so that the legalizer keeps the lane's other cells out
of it. Global placement accepted it (the window close at 58.3% in the
placer's count, which takes the lane memory's area off every region inside
the lane). Legalization at the default reach stopped on a lane cell::

   [ERROR DPL-0017] cannot place instance u_core/g_lane\[0\].u_lane/u_pcode_l2/state\[5\]$_DFFE_PN0P_.

With a reach of 1,000 um at every legalization it placed, but the lanes'
other logic scattered round the regions: placement WNS -6.15 ns (TNS
-871.6 ns) on lane 0's L1 code NCO, against -0.50 ns for run full-2's
placement. It was stopped there and is not kept. The global placer places
the lane and the nested region each against its own density, so the lane's
cells land inside the window close's box and the legalizer has to throw them
out. Next: keep the lane's cells out of the box in global placement too
(a placement blockage for the lane over the box, or the window close's cells
pre-placed as a cluster), judged at placement before the tree.

A second trial, td-virtual (branch ``td-virtual``, six threads), ran the
main line's fenced placement timing-driven with no resizer change kept
(``GPL_KEEP_OVERFLOW = 0``), so that the placer's repair would only weight
the critical nets. Its first timing-driven iteration, a virtual one, stopped
as the kept mode had (run full-2's record)::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: true.
   [CRITICAL RSZ-2008] buffering pin u_core/g_lane\[1\].u_lane/_3848_/Y: wire step options empty

The pin drives a 48-load net inside lane 1's fence. Not kept.
