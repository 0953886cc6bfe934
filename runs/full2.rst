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

Trial tdtrial ran global placement again on run full-2's floorplan with
``GPL_TIMING_DRIVEN=1`` (four threads, FLOW_VARIANT tdtrial, not kept). It
stopped in the same place as before, after 3 min 35 s::

   [CRITICAL RSZ-2008] buffering pin u_core/g_lane\[1\].u_lane/_3848_/Y: wire step options empty

so timing-driven placement is still not a way to keep the window close
together in this OpenROAD build.

Detailed routing
----------------

Detailed routing of run full-2 took 1 h 25 min on 14 threads, antenna
rounds included. The first route went from 21,598 violations to 0 in nine
passes; the antenna repair then took two rounds, of 34 nets (799 violations
in the reroute's first pass, 0 after seven) and of 3 nets (128, then 0 after
four), and check_antennas found no violation after that. The wire length is
4,334,046 um, and cells and macros take 62.2% of the core (59.5% of the free
row area; ``make clock-check``). The layout picture is ``runs/route.png``.

Sign-off
--------

``make signoff`` then finished the GDS (seal ring, metal fill, metal gap fill,
Activ and GatPoly fill) and started ``signoff run`` at 15:57 on eight
threads. Its lines for timing, routing and electrical checks::

   FAIL  slack        32 of 37 items passed, 777 s
           fail setup/func/slow_1p08V_125C: -1.0631 ns (at least 0), u_core/g_lane[0].u_lane/u_corr_l1/sums[24]$_DFFE_PN0P_/Q to u_core/g_lane[0].u_lane/u_close/integrators[9]$_DFFE_PN0P_/D; 77 of 12731 endpoints miss, by 15.18 ns in all
           fail hold/shift/slow_1p08V_125C: -0.012473 ns (at least 0), scan_in[0] to u_core/u_capture/buf_l1_data[2]$_DFFE_PN0P_/SCD; 1 of 18667 endpoints miss, by 0.01247 ns in all
           fail hold/shift/typ_1p20V_25C: -0.063693 ns (at least 0), scan_in[0] to u_core/u_capture/buf_l1_data[2]$_DFFE_PN0P_/SCD; 1 of 18667 endpoints miss, by 0.06369 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.07526 ns (at least 0), scan_in[0] to u_core/u_capture/buf_l1_data[2]$_DFFE_PN0P_/SCD; 1 of 18667 endpoints miss, by 0.07526 ns in all
   OPEN  electrical   11 of 19 items passed, 774 s
           fail slew/func/slow_1p08V_125C: 11 pins over; worst u_core/g_lane[1].u_lane/u_ctx/u_sram/u_macro/A_BIST_ADDR[1] 0.9634 ns (at most 0.5952), u_pad_test_mode/p2c 1.565 ns (at most 1.2)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/g_lane[1].u_lane/u_ctx/u_sram/u_macro/A_DOUT[49] 69.4 fF (at most 64)
   FAIL  routing      5 of 8 items passed, 882 s
           fail top_layer: 31 nets above Metal5: core_clk on TopMetal2 at 972.000 2128.000 um, ...

The other failing items of those three lines were pending rows of run eco-1
under which nothing failed any more (recovery, routing opens and rules,
parasitics); those rows are removed. Against run full-1 (sign-off figures of
the same RTL, no ECO):

.. list-table::
   :header-rows: 1

   * - Item
     - Run full-1
     - Run full-2
   * - Setup, func, slow
     - -3.258 ns, 533 endpoints, -162 ns
     - -1.063 ns, 77 endpoints, -15.18 ns
   * - Recovery, func, slow
     - -1.135 ns, 92 endpoints
     - met
   * - Hold, func, all corners
     - -0.063 ns at fast, 6 endpoints
     - met
   * - Hold, shift
     - -2.203 ns at slow, 31 endpoints
     - -0.075 ns at fast, 1 endpoint
   * - Slew pins at slow
     - 222
     - 11
   * - Routing opens, shorts, rule markers
     - none
     - none

Of the 77 setup endpoints, 26 are lane 0's window-close integrators and
saturation flags (from -1.063 ns), 26 the loop filter's record word and state
(from -0.333 ns), and the rest NCO phases, correlator sums and three data pins
of a context SRAM; 66 lie in or are fed from lane 0. The shift-mode hold miss is
the one path that the cross-tree hold check cannot see exactly: the flow times
chain 0's first flop against the sample clock's tree from its own pad (1.48
to 1.64 ns of insertion at slow), while in mode shift its clock comes from
``core_clk`` through the sample clock multiplexer (2.63 ns). The slew misses
are seven BIST pins of lane 1's context SRAM, driven from the BIST engine
across the core, three SRAM pins within 20 ps, and the ``test_mode`` pad's
core-side pin: ``test_mode`` is held by case analysis in both modes, so the
flow's repair leaves its net alone.

Own checks on run full-2 (``make scan-sim xcheck-sim trunk-check clock-check
layer-check``, beside the sign-off run):

* scan-sim: PASS, 6 chains of 993 flops, 12,306 bits checked through the
  routed netlist.
* xcheck-sim: PASS, spi_miso, irq and tmark known in 1,337 samples after
  reset.
* layer-check: PASS, 63,284 routed nets and 1,059,349 segments, all on Metal1
  to Metal5.
* trunk-check: FAIL on the pin tapers only: 603 trunk nets, 10,238 segments,
  7,917 at double width, 2,321 tapers of at most 3.78 um at pins, none
  narrow away from a pin.
* clock-check (flow extraction, slow): core_clk registers on the rising edge
  2.196 to 2.585 ns of insertion, 0.389 ns of skew; smp_clk 1.476 to 1.641 ns,
  0.165 ns; spi_sck 0.988 to 1.007 ns, 0.019 ns. No target is given.

The sign-off run's other checks, in the order they reported: lock, design,
size, structure, equiv, bench, crossings, coverage, antenna, placement, grid,
corners, power, constrained, clocks, sdc, exceptions, gatesim (24 of 24,
memory BIST among the runs), macros, ir (0.44% on VDD, 0.40% on VSS), mutants
(the same seven survivors as listed) and rtl passed. LVS matched (27 of 28
items; the failing one was run eco-1's pending row, which nothing failed
under). ``make em-check`` on the command's currents: worst 80.5% of the 60%
limit on a VDD Metal1 rail, vias at most 23.8% (TopVia1), 52.33 mA through
the five VDD pads at 1.25 times the workload.

DRC was still running when this record was written, so the run has no
verdict line. Its decks' own reports (``build/signoff/gouda_trk/drc``) read
at 17:20: density 0 markers (the metal gap fill keeps every window above
its minimum), front end 0, wells 0, extra rule sets 1 to 5 0 each, and the
back end 626, every one of them Pad.fR on the kit's bond pads (354 on Metal2,
49 each on Metal3, Metal4, Metal5 and TopMetal1, 76 on TopMetal2), which the
command notes and does not count. The first extra rule set had not finished.
These are the decks' reports, not the command's judgement of them.

DRC alone on the same GDS
-------------------------

That run was stopped before its DRC ended. ``signoff run
signoff/gouda_trk.toml --only drc -j 4`` on run full-2's filled GDS, which
no later stage had rewritten, then judged it in 2 h 17 min::

   PASS  drc          3 of 3 items passed, 8247 s
           note: not counted: 626 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   SIGNOFF PARTIAL gouda_trk (not signed off): 1 passed; not run: lock, design, ...

A run with ``--only`` is no sign-off, so this is the DRC verdict on run
full-2's layout, not a sign-off of the chip. Extra rule set 0 was the last
deck to finish (2 h 10 min).

Antennas behind higher metal
----------------------------

The kit's antenna deck counts a gate as protected when any driver reaches it,
even one that only a higher metal joins, so it passes nets that break the
rule while their top layer is still open. A copy of that deck with the
protection counted only through a diode (a scratch copy in the build folder,
not kept) read run full-2's filled GDS in 53 min on three threads and found
two gates over the cumulative ratio of 200 (Ant.b), each reported once per
layer from where it crosses the limit (18 markers):

.. list-table::
   :header-rows: 1

   * - Gate at (um)
     - Largest share
     - Cumulative ratio
   * - 741.44, 498.7 and 500.7 (inside the L1 sample buffer memory)
     - Metal3 174.9
     - 214.6
   * - 1262.16, 1361.4 and 1362.9 (lane 1, east of its context memory)
     - Metal4 198.6
     - 200.3

Neither is a failure of ``signoff run``, whose antenna check passed, nor of
the kit's own deck, whose DRC passed. Both are within a tenth of the limit.
They are listed as a weakness. The first is a gate behind a pin of the
sample buffer memory, whose LEF does give its pins gate areas; why the flow's
antenna repair left both nets as they are has not been traced.
