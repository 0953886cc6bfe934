Run full-17: the scan chain end fix laid out, the ECO's view mended
===================================================================

Run full-17 lays out the RTL of run full-16 with the flow changes that run
full-16's sign-off called for: scan chains that end on a flop of the core
clock's tree, a leaf buffer beside each register that the tree builder hangs
on a trunk far from its driver, and a timing ECO whose view of the extracted
wires holds once the touched nets are routed. All stage logs named here are
the flow's own (``build/flow/logs``); every step ran in one clone of the
repository with the build folder under ``/var/cache``.

Placement
---------

Synthesis, floorplan and placement are those of a placement-only run at
commit ``9de0667`` (the scan chain end fix; the flow files equal those of
commit ``2434aef``), whose stage stamps the run kept. The floorplan check
passes: six chains of 1,082 and 1,081 flops, chain 5 ending on
``u_pages/u_page0/rdata[23]`` with two lockup latches. Lane 0's window close
lies where it lay in run full-16 (6,709 cells; 10% to 90% of them between x
470 and 1,434 um and y 862 and 1,123 um, against 469 to 1,435 and 862 to
1,123 um; 194,309 um of net half-perimeter against 194,791 um).

Clock tree
----------

Run full-16 failed the clock slew limit at two clock pins of lane 1's context
SRAM output register (254.76 ps at the typical corner against 150 ps). The
tree builder had left that register on a level-7 trunk net, 300 um from the
trunk's buffer. At this placement 85 registers hang on a trunk more than 60 um
from its driver, up to 404 um; ``flow/clock.tcl`` gives each a leaf buffer
(``sg13g2_buf_16``) beside it before the repairs, and stops if any is still
that far. The step's timing after its repairs: setup -0.67 ns (TNS -3.33 ns)
in the tree step's estimate, against -0.86 ns in run full-16.

Global route: three tries
-------------------------

* First try, reserves of 0.65 on Metal2 and 0.5 on Metal3 as in run full-16:
  the first global route needed 43 extra passes and took one clock net's
  double-width rule off (GRT-0273); the repair's incremental routes after
  its hold buffers then stopped with GRT-0232, 10 to 20 gcells one track over
  capacity, all in lane 0's band above its context SRAM (x 790 to 1,160 um, y
  800 to 1,080 um) and a few in lane 1's.
* Second try: region adjustments of 0.5 and 0.35 on Metal2 and Metal3 over
  the band above each context SRAM. The router applies region adjustments
  after the layer's; the first global route ran 38 extra passes and was
  stopped.
* Third try, whose database the run keeps: reserves of 0.6 on Metal2 and 0.45
  on Metal3 everywhere. No overflow after 13 extra passes (91 s against 407
  s); the repair reached +0.074 ns against its 0.35 ns setup margin (worst
  endpoint the loop filter's ``word[30]``), added 8 hold buffers, and antenna
  repair put in 226 diodes.

Detailed route ran 64 minutes and ended with 0 violations (25,871 after the
first pass), with 4,726,759 um of wire.

Timing ECO
----------

Run full-16's ECO read +0.14 ns setup in its view and sign-off -1.0455 ns on
the same endpoints. Our own extraction of run full-16's ECO database with the
flow's rules reads -1.05 ns, as sign-off does, so neither the reroute nor the
extractor made the gap. The cause is the view: the timer drops every
parasitic of a corner, placement estimates too, when it reads that corner's
SPEF, and the ECO left the nets it had touched out of its SPEF so that they
would keep their estimate. Every touched net was therefore timed with no wire
at all; in lane 0's window close three carry nets read 3 to 5 fF in the view
and 24 to 43 fF extracted after the reroute, and ``rates_l1[63]``'s output 12
fF against 56 fF. Three changes followed (``flow/eco.tcl``,
``flow/eco_setup.tcl``, ``flow/spef_drop.py``):

* the view puts each touched net's placement estimate into the SPEF that it
  reads;
* a larger cell or a new setup buffer goes only into free sites of its row
  within 10 um, and is put there at once: with the estimates in view, resizes
  that found no room where they stood had moved up to 75 um in legalization;
  the func round repeats its edits after each legalization, up to three passes;
* chains of at least 8 rebuffer cells, each driving only the next, are
  removed first. ``remove_buffers`` strips every buffer of the design when
  given the database's escaped names (13,113 in a trial), so the names passed
  are the timer's, each checked, and the count removed is checked.

On run full-16's routed database, the changed func round went from -0.53 ns
to -0.22 ns (TNS -1.03 ns), with the view after each legalization equal to the
one before it, and the shift round left hold at +0.06 ns.

On this run's routed database (``make eco NUM_CORES=14``), the extracted view
read -1.70 ns setup (TNS -37.60 ns), at lane 0's window close. The 38-cell
rebuffer chain on lane 0's record sender (between two cells 130 um apart)
went first. Three passes kept 264 resizes, 8 buffers and 22 skew cells on 18
window-close registers; 3,963 to 4,985 larger sizes a pass were left out for
want of room within 10 um. The view then read -1.48 ns (TNS -5.80 ns, 5
endpoints, all lane 0 ``integrators[90]`` to ``[94]``) and hold +0.09 ns
after 10 delay cells; mode shift needed 61 delay cells (hold -0.30 to +0.06
ns, setup +13.21 ns). 645 nets changed; every signal net was routed again
within the guides.

Why the window close is slower than in run full-16
..................................................

The placement of the close is run full-16's, but its carry nets read heavier
once routed: on the path to ``integrators[90]`` the ripple's ``nand2`` nets
carry 17 to 43 fF against 4 to 23 fF in run full-16's routed database, and
each stage takes 0.25 to 0.4 ns against 0.13 to 0.3 ns; before the ECO the
path misses by 1.70 ns against 0.09 ns. The smaller Metal2 and Metal3 reserves
of the third global-route try are the main routing change between the two
runs, so they are the likely cause, through denser routing (more coupling)
in the band above lane 0's context SRAM; this was not isolated by a run.
The congestion itself comes from the placement, which packs the close along
the SRAM's pin edge.

The flow's own extraction of the rerouted database, timed as the ECO times
(capacitance at 1.12 and 0.88), reads -1.25 ns setup (TNS -5.32 ns) at
``integrators[90]``, 0.23 ns better than the ECO's view; in run full-16 the
view had read 1.2 ns better than the routed result.

Sign-off
--------

``make signoff NUM_CORES=12 SIGNOFF_CORES=12 GDS_THREADS=12`` ran in the same
clone at commit ``2794ea1`` on the ECO's database (every flow stage stamp
unchanged). ``signoff run``::

   FAIL  slack        35 of 36 items passed, 210 s
           fail setup/func/slow_1p08V_125C: -1.2525 ns (at least 0), u_core/g_lane[0].u_lane/dump_integrators$_DFF_PN0_/Q to u_core/g_lane[0].u_lane/u_close/integrators[90]$_DFFE_PN0P_/D; 24 of 13796 endpoints miss, by 4.546 ns in all
   FAIL  clocks       11 of 13 items passed, 375 s
           fail slew/func/typ_1p20V_25C: 304.19 ps (at most 150), u_core/g_lane[0].u_lane/u_ctx/u_sram/rdata[22]$_DFF_PN0_/CLK; 4 of 6490 pins over
           fail slew/shift/typ_1p20V_25C: 304.19 ps (at most 150), u_core/g_lane[0].u_lane/u_ctx/u_sram/rdata[22]$_DFF_PN0_/CLK; 4 of 6490 pins over
   FAIL  crossings    11 of 12 items passed, 198 s
           fail other/u_core.u_spi.req_wdata: u_core.u_spi.req_wdata, scan_out: matches no crossing that an earlier entry has not taken; ...
   OPEN  routing      5 of 6 items passed, 563 s
           fail top_layer: 31 nets above Metal5: core_clk on TopMetal2 at 972.000 2128.000 um, ... [open: tool: ...]
   PASS  lvs          27 of 27 items passed, 1235 s
   PASS  drc          3 of 3 items passed, 4296 s
   SIGNOFF FAIL gouda_trk (not signed off): 24 passed; failed: crossings, slack, clocks; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The other items passed: antenna, bench (17 of 17), constrained, corners,
coverage (99.868% of lines, 99.409% of branches), design, electrical (19 of
19), equiv, exceptions, gatesim (24 of 24), grid, ir (0.42575% on VDD,
0.41183% on VSS), macros, mutants (26 of 30 and 17 of 20), parasitics,
placement, power (49.48 mW), rtl, sdc, size and structure. Hold is met at
every corner of both modes, worst +0.0209 ns in mode shift at the fast
corner. ``--record`` wrote ``runs/signoff.csv``: 56,268 cells after
synthesis, 1,042,880 um2 of cells, 4,732,210 um of wire, 49.48 mW, setup
-1.25254 ns and hold +0.020901 ns.

* Setup: lane 0's window close misses by up to 1.2525 ns (24 endpoints,
  4.546 ns in all), as the flow's own extraction read after the reroute
  (-1.25 ns); the ECO's view was within 0.23 ns of it, on the safe side.
* Clock slew: four registers of lane 0's context SRAM output and load
  register hang on one level-7 buffer's net, 241 to 307 um from it, with a
  balancing cell as its only other load. That net is no trunk, so the 60 um
  rule of the clock tree step did not take them. ``flow/clock.tcl`` now also
  buffers registers more than 150 um from any other clock net's driver
  (commit ``7141958``); a clock tree step with it on this run's placement
  buffered 92 registers (85 on trunks) and read -0.63 ns setup in its
  estimate, against -0.67 ns. No routing has run with it.
* Crossings: every chain now ends on a core-clock flop (chain 5 on
  ``u_pages/u_page0/rdata[23]``), and the item failed on the configuration's
  entry for a chain ending on an SPI request flop, which nothing matches any
  more. With that entry removed (commit ``6b1f16c``), ``signoff run --only
  crossings`` on this database passes, 11 of 11 items.
* The top-layer item is the 'tool:' row, tried again on this layout: the same
  31 ports on the bond pads.

The run is not signed off.

Own checks, power report and views
----------------------------------

``make signoff`` went on to the own checks, the power report and the views:

* scan-sim passes: 6 chains of 1,082 and 1,081 flops, 13,379 bits checked.
* xcheck-sim passes: spi_miso, irq and tmark known in 1,337 samples.
* em-check passes: worst 81.3% of the derated limit (VDD Metal1 rail at the
  east core edge), vias at most 22.6% (TopVia1).
* trunk-check fails: 376 pin tapers at the default width (core_clk 357,
  smp_clk 14, spi_sck 5), the longest 88.320 um, and 72 core_clk segments
  narrower than double width away from pins (run full-16: 257 tapers, longest
  3.780 um, none elsewhere). The new ones lie on nets such as lane 0's
  ``clknet_leaf_170`` of ``datapath_clk``: leaf nets that got no double-width
  rule at the clock tree step and feed a tree cell since the ECO put its skew
  and hold delay cells on clock pins, which makes them trunks by the check's
  rule. Not mended.
* clock-check passes at both corners: core_clk registers on the rising edge
  from 2.323 to 3.718 ns at the slow corner (skew 1.395 ns, against 0.874 ns
  in run full-16, with the ECO's 22 skew cells); 65.5% of the free core area
  in cells.
* layer-check passes: 66,641 routed nets, 1,145,715 segments, all on Metal1
  to Metal5.
* power report: 49.48 mW on the workload (typical corner), IR drop 0.426%
  (VDD) and 0.412% (VSS), 0.532% at 1.25 times.
* views: abstract, models at three corners, netlist and GDS read back and pass.
