Run full-16: the dump record queue laid out
===========================================

Run full-16 lays out the RTL with the fixes of design review R17 to R19: the
two-entry dump record queue of each lane, ``FRAME_COUNT`` counting a frame
ended by ``TRK_RESET``, and the carrier error saturating at +131,071. It took
three tries up to global route before the main flow went on to detailed
route. All stage logs named here are the flow's own (``build/flow/logs``).

First try: one clock gate for the queue
---------------------------------------

The first queue clocked both entries from one clock gate and held them through
enable multiplexers. Synthesis gave 60,823 cells (run full-15: 55,710). In the
clock tree step, ``detailed_placement`` stopped with DPL-0036 on a repair buffer
that ``repair_design`` had put 4.8 um above the core, on the net to
``scan_out[2]``'s pad; ``flow/setup.tcl`` now pulls any cell outside the core
back onto the core edge before each legalization. Global route then ran more
than twelve extra passes with about 110 overflowing global-route cells left,
in lane 0 between x 800 and 1,000 um and y 700 and 900 um: the band along the
lane's context SRAM and its pin edge, on the queue's ``dump_head`` and
``dump_tail`` nets, the integrators, the SRAM's nets and ``ctx_bist_rdata``.
The run was stopped there.

Two changes followed:

* Each queue entry got its own clock gate (``u_head_gate``, ``u_tail_gate``),
  so neither entry needs a hold multiplexer: the head selects between the
  second entry and the new record, and the second entry takes only new
  records. The queue behaves cycle for cycle as before (``make bench-records``
  and ``make bench`` pass unchanged). Synthesis then gave 56,292 cells and
  1,861,764 um2 against 1,895,543 um2.
* Scan chains were cut at ceil(6,487 / 6) = 1,082 flops, which left the last
  chain at 1,077 and failed the floorplan check's balance item; the first
  (flops mod 6) chains now take one flop more.

Second and third tries: the pin edge of lane 0's context SRAM
-------------------------------------------------------------

The second try kept the floorplan. Its placed database, read in 100 um bins
(cell area over free row area), put 84 to 96% into the bins along lane 0's
context SRAM pin edge between x 776 and 1,176 um, against 60 to 75% in the rest
of the lane; the cells there were mostly lane 0's window close (379 of 642 in
x 850 to 1,180 um, y 816 to 880 um at global placement). Lane 1's window close
did not gather at its SRAM. Global route ran 25 extra passes and still had 722
overflowing cells; it was stopped.

The third try, whose database the run keeps, changed the floorplan
(``flow/floorplan.tcl``):

* above each context SRAM's pin edge, rows are cut in a band 20 um beyond the
  10 um halo, on the site grid, so that the SRAM's pins escape into tracks
  free of cell pins;
* a lane that lies wholly below the keep-out (lane 0) has a fence 60 um wider,
  into the east column, whose cells were at 50 to 66% density.

A first form of the band as a placement blockage with ``cut_rows`` stopped
detailed placement with 880 site-alignment faults (DPL-0006, DPL-0033): the
rows that ``cut_rows`` cut around the blockage started off the site grid. The
band is therefore cut by script on the grid.

Global route of the third try ended with no overflow after 49 extra passes
(5 overflowing cells at pass 25); it took the clock rule off one net to do so
(GRT-0273 on lane 0's ``dump_tail_clk`` leaf net). Its repair read -0.249 ns
against its setup margin of 0.35 ns (worst endpoint the loop filter's
``word[30]``), that is about +0.10 ns, and added 108 hold buffers. Detailed
route started from that database.

The start utilization reads 55.4% against the target of 53% within two
points. The die is held at the RTL freeze by the die area limit, so the
floorplan check lists the item as a miss (``flow/floorplan.misses``).

Detailed route and timing ECO
-----------------------------

``make eco NUM_CORES=14`` in a clone at commit ``018103f``, from the third
try's global route. Detailed route ended with 0 violations (25,686 after the
first pass), with one round of antenna repair (33 nets found after the first
route, 0 at the end), in 51 minutes; 4,765,332 um of wire after the first
route.

In the view of the extracted wires of the routed database, setup in mode func
read -0.53 ns (TNS -34.75 ns), at lane 1's record sender (``send_index``
and its fanout buffers) and lane 0's rebuffer chains to the context memory and
the window close. The ECO's size rounds kept 211 resizes, its buffer rounds 7
buffers, and its view then read +0.14 ns setup and +0.09 ns hold in mode func.
It stopped short of its 0.3 ns aim. In mode shift it added one delay cell
(hold +0.054 ns). 327 nets changed, and every signal net was routed again
within the main flow's guides, with 0 violations at the end.

The layout picture is ``runs/route.png``, the flow's final routing image of
the ECO's database.

Sign-off
--------

``make signoff NUM_CORES=12 SIGNOFF_CORES=12 GDS_THREADS=12`` ran in the same
clone at commit ``7744016`` on the ECO's database (every flow stage stamp
unchanged), from 14:20 to 15:29. ``signoff run`` (DRC the longest item,
3,633 s)::

   FAIL  slack        35 of 36 items passed, 162 s
           fail setup/func/slow_1p08V_125C: -1.0455 ns (at least 0), u_core/g_lane[0].u_lane/rates_l1[63]$_DFFE_PN0P_/Q to u_core/g_lane[0].u_lane/u_close/integrators[91]$_DFFE_PN0P_/D; 11 of 13797 endpoints miss, by 7.043 ns in all
   FAIL  clocks       11 of 13 items passed, 272 s
           fail slew/func/typ_1p20V_25C: 254.76 ps (at most 150), u_core/g_lane[1].u_lane/u_ctx/u_sram/rdata[20]$_DFF_PN0_/CLK; 2 of 6489 pins over
           fail slew/shift/typ_1p20V_25C: 254.76 ps (at most 150), u_core/g_lane[1].u_lane/u_ctx/u_sram/rdata[20]$_DFF_PN0_/CLK; 2 of 6489 pins over
   FAIL  crossings    10 of 12 items passed, 128 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core.u_spi.shift_out[20] (spi_sck) to scan_out[5] (core_clk)
   OPEN  routing      5 of 6 items passed, 361 s
           fail top_layer: 31 nets above Metal5: core_clk on TopMetal2 at 972.000 2128.000 um, ... [open: tool: ...]
   PASS  lvs          27 of 27 items passed, 915 s
   PASS  drc          3 of 3 items passed, 3633 s
   SIGNOFF FAIL gouda_trk (not signed off): 24 passed; failed: crossings, slack, clocks; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The other items passed: antenna, bench (17 of 17), constrained, corners,
coverage, design, drc, electrical (19 of 19), equiv, exceptions, gatesim (24
of 24), grid, ir, lvs, macros, mutants, parasitics, placement, power, rtl,
sdc, size and structure. ``--record`` wrote ``runs/signoff.csv``: 56,268
cells after synthesis, 1,032,230 um2 of cells, 4,754,070 um of wire, 48.64
mW, setup -1.04554 ns and hold +0.059697 ns.

* Setup: the window close of lane 0 misses by up to 1.0455 ns, against +0.14
  ns in the ECO's view; run full-15 lost 0.147 ns between the ECO's view and
  sign-off. The path is the close's 30-level compare and sum from
  ``rates_l1[63]`` to ``integrators[91]``. The cause was found after the run
  and is in run full-17's record: the ECO's view timed every net it had
  touched with no wire at all.
* Clock slew: two flops that register lane 1's context SRAM output see 254.76
  ps at the typical corner against 150 ps.
* Crossings: chain 5 ended on ``u_spi/shift_out[20]``, a flop of spi_sck's
  tree, whose path to ``scan_out[5]`` mode func times against core_clk. The
  chain order follows placement, and the new placement put that flop last.
* The top-layer item is the 'tool:' row, tried again on this layout: the same
  31 ports on the bond pads.

The run is not signed off.

Own checks, power report and views
----------------------------------

``make signoff`` went on to the own checks, the power report and the views:

* scan-sim passes: 6 chains of 1,082 and 1,081 flops, 13,379 bits checked.
* xcheck-sim passes: spi_miso, irq and tmark known in 1,337 samples.
* em-check passes: worst 78.6% of the derated limit (VSS Metal1 rail), vias at
  most 22.5% (TopVia1); run full-15 had 95.1%.
* trunk-check fails on 257 pin tapers at the default width (core_clk 234,
  smp_clk 15, spi_sck 8), longest 3.780 um, 0 narrow elsewhere.
* clock-check passes: core_clk registers on the rising edge at the slow corner
  from 1.871 to 2.745 ns (skew 0.874 ns); 64.8% of the free core area in cells.
* layer-check passes: 66,148 routed nets, 1,146,839 segments, all on Metal1 to
  Metal5.
* power report: 48.64 mW on the workload (typical corner), IR drop 0.426%
  (VDD) and 0.393% (VSS), 0.532% at 1.25 times.
* views: abstract, models at three corners, netlist and GDS read back and pass.


After the run
-------------

``flow/scan.tcl`` now ends each chain on a flop of the core clock's tree that
is no synchronizer first stage. ``make place`` on run full-16's floorplan
with that change passes the floorplan check, with chain 5 ending on
``u_pages/u_page0/rdata[23]`` and two lockup latches in it; no clock tree,
routing or sign-off has run with it.
