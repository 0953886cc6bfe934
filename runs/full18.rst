Run full-18: global placement kept out of the context memories' pin bands
=========================================================================

Summary: the first timing ECO (commit ``2862718``) left -0.2226 ns at
sign-off. The timing ECO of commit ``07f98db``, on the same routed database,
gives +0.107105 ns, and its sign-off is ``SIGNOFF OPEN`` with 27 items
passed and routing open on the top-layer 'tool:' row only (the last two
sections).

Run full-18 lays out the RTL of runs full-16 and full-17 again, with global
placement kept out of the row-less band above each context SRAM, the clock
tree's far-register rule for every clock net, global-route reserves of 0.65
and 0.5 on Metal2 and Metal3, and the double-width rule on the nets that the
timing ECO makes trunks. Every stage ran in one clone of the repository at
commit ``2862718`` (the placement, clock tree, global and detailed route at
commit ``04dd6fb``, whose flow files are the same but for ``flow/eco.tcl``),
with the build folder under ``/var/cache``. Stage logs named here are the
flow's own (``build/flow/logs``).

A trial first: run full-17's placement at the larger reserves
-------------------------------------------------------------

Run full-17 left open whether its smaller global-route reserves (0.6 and
0.45) made lane 0's window close slow. A trial took run full-17's placement,
the clock tree of commit ``7141958`` (92 far-register leaf buffers) and
reserves of 0.65 and 0.5 (the flow of commit ``84ac486`` with the reserves of
commit ``04dd6fb``), at 7 threads: global route reached no overflow after 16
extra passes (run full-17's first try had stopped after 43), put in 121 hold
buffers and 221 diodes, and detailed route ended with 0 violations and
4,773,855 um of wire. The flow's own extraction of that routed database,
timed at the ECO's factors (1.12 and 0.88), read -1.401 ns setup (TNS -62.47
ns, 242 endpoints), worst at lane 0's context SRAM inputs (``A_ADDR[3]``,
``A_DIN[6]``) and ``integrators[90]`` at -1.13 ns. The larger reserves did
not help: the cause lies in the placement. The trial was not carried on.

Placement
---------

Global placement spreads cells by area and does not see rows that the
floorplan cut. In run full-17 it left 320 cells (4,463 um2) centred in the
30 um band above lane 0's context SRAM, where the floorplan leaves no rows
(halo and pin band), and legalization pushed them into the rows above: the
100 um bins of that row read up to 94% of their row area at global placement
and 98% once placed. ``flow/global_place.tcl`` now puts a hard placement
blockage over the halo and pin band above each context SRAM for global
placement only; ``flow/scan.tcl`` removes them after it. Blockages over the
other SRAMs' halos were tried and dropped: global placement counts every
blockage into each lane fence's fixed area (GPL-0301, 402% for lane 0).

With the blockages, global placement left 139 cells (1,014 um2) in lane 0's
band and 9 cells (129 um2) in lane 1's; the densest bin of that row reads 87%
once placed. Placement repair ended at -0.08 ns setup in its estimate
(``3_place_timing.rpt``). The floorplan check passes (start utilization 55.4%
is the listed miss): six chains of 1,082 and 1,081 flops, chain 0 ending on
``g_lane[1].u_lane/u_ctx/store_data[35]``, chain 3 on ``u_bist/buf_bist_en``
and chain 5 on ``u_pages/u_page0/rdata[30]``, with three lockup latches;
59.5% placed utilization.

Clock tree
----------

104 registers further than 60 um from their trunk's driver, or 150 um from
another clock net's driver, got a leaf buffer; 464 SRAM pin buffers; 616
trunk nets got the double-width rule. The step's estimate after its repairs
read setup 0.00 ns (run full-17's placement with the same step: -0.63 ns).

Global and detailed route
-------------------------

Global route at reserves of 0.65 and 0.5 reached no overflow after 22 extra
passes (21:43 for the stage at 7 threads); the repair reached +0.351 ns
against its 0.35 ns margin (98 resizes, 11 buffers; worst endpoint lane 1's
``u_corr_l2/sums[13]``), needed no hold buffer, and antenna repair put in
262 diodes. Detailed route at 7 threads took 1:45:56 with two antenna
rounds (50 more diodes) and ended with 0 violations and 4,701,174 um of wire.

The flow's own extraction of the routed database, timed at the ECO's factors,
read -0.471 ns setup (TNS -12.570 ns, 74 endpoints), spread over lane 1's
context store register, lane 0's context SRAM data inputs, the loop filter's
``word`` register and lane 1's L2 P-code state, and hold +0.069 ns. Lane 0's
window close no longer leads.

``signoff run --only clocks,crossings`` on this database passes both (13 of
13 and 11 of 11 items): the clock slew at the typical corner is met.

Sign-off of the routed database
-------------------------------

``make signoff VARIANT=base NUM_CORES=10 SIGNOFF_CORES=10 GDS_THREADS=10``
ran in the same clone on the main flow's database, beside the timing ECO,
so that every other item of this layout is judged while the ECO runs.
``signoff run``::

   FAIL  slack        35 of 36 items passed, 218 s
           fail setup/func/slow_1p08V_125C: -0.47069 ns (at least 0), u_core/g_lane[1].u_lane/u_ctx/count[2]$_DFFE_PN0P_/Q to u_core/g_lane[1].u_lane/u_ctx/store_data[37]$_DFFE_PN0P_/D; 74 of 13793 endpoints miss, by 12.57 ns in all
   OPEN  routing      5 of 6 items passed, 543 s
           fail top_layer: 31 nets above Metal5: core_clk on TopMetal2 at 972.000 2128.000 um, ... [open: tool: ...]
   PASS  lvs          27 of 27 items passed, 1157 s
   PASS  drc          3 of 3 items passed, 3972 s
   SIGNOFF FAIL gouda_trk (not signed off): 26 passed; failed: slack; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other item passed: antenna, bench (17 of 17), clocks (13 of 13),
constrained, corners, coverage, crossings (11 of 11), design, electrical (19
of 19), equiv, exceptions, gatesim (24 of 24), goals, grid, ir (0.432% on
VDD, 0.379% on VSS), macros, mutants, parasitics, placement, power (49.47
mW), rtl, sdc, size and structure. Hold is met at every corner of both modes,
worst +0.0298 ns. Setup is the flow's own extraction's figure (-0.471 ns, 74
endpoints). The run's ``--record`` wrote ``runs/signoff.csv``: 1,039,670 um2
of cells, 4,701,170 um of wire, 49.47 mW, setup -0.470687 ns and hold
+0.029839 ns.

The own checks on that database: scan-sim passes (6 chains, 13,379 bits),
xcheck-sim passes (1,337 samples), em-check passes (worst 86.8% of the
derated limit, VDD Metal1 rail at the east core edge; vias at most 23.5%),
clock-check passes (core_clk registers on the rising edge from 2.181 to 2.780
ns at the slow corner, skew 0.599 ns; 65.3% of the free core area in cells),
layer-check passes (66,345 routed nets, 1,148,194 segments, all on Metal1 to
Metal5), and trunk-check fails as before on pin tapers only: 301 (core_clk
276, smp_clk 17, spi_sck 8), the longest 3.900 um, and none narrower
elsewhere. The power report reads 49.47 mW on the workload, 61.83 mW at 1.25
times.

Timing ECO
----------

``make eco NUM_CORES=14`` at commit ``2862718``. The extracted view read
-0.471 ns before any edit; no rebuffer chain of 8 cells or more was found.
Three passes kept 114 cell edits (resizes and setup buffers on lane 1's
record sender, the loop filter's ``word`` logic and lane 0's window close;
1,045 to 1,586 larger sizes a pass were left out for want of room within 10
um) and no skew cell, and the view read -0.202 ns (TNS -1.043 ns) with hold
+0.069 ns; mode shift needed one delay cell (hold +0.069 ns in its view). No
clock net became a trunk. 243 nets changed; every signal net was routed again
within the guides, 2:06:18 at 14 threads, 0 violations, 4,701,172 um, with
one antenna round (13 diodes).

The flow's own extraction of the rerouted database reads -0.223 ns setup (TNS
-0.526 ns, 6 endpoints) and hold +0.060 ns. The worst path runs from lane 1's
``send_index[3]`` through the record sender's multiplexer, a 4-cell rebuffer
string and a ``nand4_1`` and ``nor3_2`` with 0.86 and 0.62 ns edges, to the
loop filter's ``word[10]`` in the east column (-0.22 ns); the other five
endpoints are lane 1's L1 P-code generator ``state`` register (-0.11 to
-0.01 ns).

Sign-off of the ECO's database
------------------------------

``make signoff NUM_CORES=12 SIGNOFF_CORES=12 GDS_THREADS=12`` ran in the same
clone at commit ``2862718`` on the ECO's database (every flow stage stamp
unchanged). ``signoff run``::

   FAIL  slack        35 of 36 items passed, 215 s
           fail setup/func/slow_1p08V_125C: -0.2226 ns (at least 0), u_core/g_lane[1].u_lane/send_index[3]$_DFFE_PN0P_/Q to u_core/u_loop/word[10]$_DFFE_PN0P_/D; 6 of 13793 endpoints miss, by 0.5262 ns in all
   OPEN  routing      5 of 6 items passed, 474 s
           fail top_layer: 31 nets above Metal5: core_clk on TopMetal2 at 972.000 2128.000 um, ... [open: tool: ...]
   PASS  lvs          27 of 27 items passed, 1228 s
   PASS  drc          3 of 3 items passed, 3854 s
   SIGNOFF FAIL gouda_trk (not signed off): 26 passed; failed: slack; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other item passed, as on the main flow's database; clocks 13 of 13,
crossings 11 of 11, electrical 19 of 19, ir 0.43208% on VDD and 0.37917% on
VSS. Setup equals the flow's own extraction (-0.223 ns, 6 endpoints). The
run's ``--record`` wrote ``runs/signoff.csv``: 1.04059e6 um2 of cells,
4.70117e6 um of wire, 49.48 mW, setup -0.222597 ns and hold +0.06028 ns.

Own checks on that database: scan-sim passes (13,379 bits), xcheck-sim
passes, em-check passes (worst 86.8%), clock-check passes (core_clk registers
on the rising edge from 2.334 to 2.920 ns at the slow corner, skew 0.586 ns;
65.3% of the free core area in cells), layer-check passes (66,350 routed nets,
1,148,360 segments, all on Metal1 to Metal5), and trunk-check fails on pin
tapers only: 301 (core_clk 279, smp_clk 14, spi_sck 8), the longest 3.780 um,
none narrower elsewhere. The power report reads 49.48 mW, 61.85 mW at 1.25
times. The views (abstract, models at three corners, netlist, GDS) read back
and pass.

The run is not signed off: setup misses by 0.2226 ns on six endpoints. The
worst path is lane 1's record sender to the loop filter, which crosses from
the north lane to the east column; its ``nand4_1`` and ``nor3_2`` could not
be enlarged for want of free sites within 10 um.

Timing ECO of commit 07f98db
----------------------------

The ECO of commit ``2862718`` found no free run for a larger cell within 10
um in the cell's own row (1,045 to 2,143 sizes a pass left out), and its
buffer edit served only cells at their largest size, so the ``nand4_1`` and
``nor3_2`` of lane 1's record sender path kept their slow outputs; it also
skewed only the window close. Commit ``07f98db`` lets a larger cell or a
setup buffer take a free run of any row within 10 um (horizontal plus
vertical distance), lets a cell whose next size found no room get a buffer,
and adds useful skew on any register still short of 0.1 ns after the sizing
passes (``flow/eco_skew.tcl``), bounded by the slack of the paths that the
register launches less 0.15 ns and by the clock arrival cap of the window
close's skew. Two failed tries came first, each stopped in the func round
and mended in the same commit: an undone buffer left a stale net in the
touched list (the view's SPEF could not be written), and the endpoint skew
read path objects after a timing update (a crash in the timer).

``make eco NUM_CORES=14`` ran in a fresh clone at commit ``07f98db`` with a
copy of this run's build folder, so every main-flow stage stamp was
unchanged and only the ECO stages ran again on the same routed database. The
view read -0.471 ns before any edit, +0.053 ns after the first sizing round
(131 resizes, 547 sizes left out for want of room), +0.116 ns after four
setup buffers (on the loop filter's ``o21ai_1`` cells ``_7841_`` and
``_7867_``, lane 1's ``nand4_1`` ``_3478_`` and lane 1's window-close
``nand3_1`` ``_07711_``), and -0.024 ns once legalized and timed on the
placement estimate of the moved cells' nets; two more passes kept 20
resizes without moving the worst endpoint (the loop filter's ``word[10]``).
The endpoint skew then put one ``dlygate4sd1_1`` (0.21 ns) on the clock pins
of ``word[10]`` and of lane 1's L1 P-code ``state[0]``, ``state[47]``,
``state[50]`` and ``state[2]``, and the view read +0.125 ns setup with hold
+0.069 ns. The five leaf nets that now feed a delay cell got the
double-width rule. Mode shift took one delay cell (on the capture enable's
synchronizer input). 124 cells and 261 nets changed; no net was left with
loads and no driver (a count over the global-routed database). Every signal
net was routed again within the guides: 1:18:49 at 14 threads, 0
violations, 4,701,893 um, with two antenna rounds (36 and 1 diodes).

The flow's own extraction of the rerouted database, timed at the ECO's
factors (1.12 and 0.88), reads +0.107 ns setup (no endpoint short; worst the
loop filter's ``word[15]``) and hold +0.087 ns.

Sign-off of the database of the timing ECO of commit 07f98db
------------------------------------------------------------

``make signoff NUM_CORES=12 SIGNOFF_CORES=12 GDS_THREADS=12`` ran in the same
clone at commit ``07f98db`` on that ECO's database (every flow stage stamp
unchanged; the seal ring and fill ran again on the new GDS). ``signoff
run``::

   PASS  slack        36 of 36 items passed, 366 s
   OPEN  routing      5 of 6 items passed, 459 s
           fail top_layer: 31 nets above Metal5: core_clk on TopMetal2 at 972.000 2128.000 um, ... [open: tool: ...]
   PASS  lvs          27 of 27 items passed, 1218 s
   PASS  drc          3 of 3 items passed, 3768 s
   SIGNOFF OPEN gouda_trk (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other item passed: antenna, bench (17 of 17), clocks (13 of 13),
constrained, corners, coverage (99.87% of lines, 99.41% of branches),
crossings (11 of 11), design, electrical (19 of 19), equiv, exceptions,
gatesim (24 of 24), goals, grid, ir (0.43217% on VDD, 0.37933% on VSS),
macros, mutants (86.7% and 85.0%), parasitics, placement, power (49.49 mW),
rtl, sdc, size and structure. Setup in mode func is +0.107105 ns at the slow
corner (the loop filter's ``word[15]``), +1.561 ns typical and +1.770 ns
fast; mode shift +13.007 ns slow. Hold is +0.087185 ns worst (fast corner,
both modes), recovery +1.250 ns. The clock slew at the typical corner is
84.2 ps against 150 ps, and the port skew in mode shift 0.612 ns against 1.2
ns. Routing: 0 of 66,386 signal nets open, 0 shorts, 0 rule violations; the
top-layer item is the 'tool:' row, tried again on this database with the same
31 ports. LVS compared 227,397 instances, 67,211 nets and 35 ports; DRC ran
863 rules with density. The run's ``--record`` wrote ``runs/signoff.csv``:
1.04104e6 um2 of cells, 4.70189e6 um of wire, 49.49 mW, setup +0.107105 ns
and hold +0.087185 ns.

Own checks on that database: scan-sim passes (6 chains of 1,082 and 1,081
flops, 13,379 bits), xcheck-sim passes (1,337 samples), em-check passes
(worst 86.9% of the derated limit, VDD Metal1 rail at the east core edge;
vias at most 23.5%), clock-check passes (core_clk registers on the rising
edge from 2.171 to 2.796 ns at the slow corner, skew 0.626 ns; 65.4% of the
free core area in cells), layer-check passes (66,355 routed nets, 1,149,323
segments, all on Metal1 to Metal5), and trunk-check fails on pin tapers only:
307 (core_clk 284, smp_clk 15, spi_sck 8) on 618 trunk nets, the longest
3.780 um, none narrower elsewhere. The power report reads 49.49 mW, 61.86 mW
at 1.25 times, and IR at 1.25 times 0.541% (VDD) and 0.474% (VSS). The views
(abstract, models at three corners, netlist, GDS) read back and pass.

This is the sign-off of the RTL with the fixes of design review R17 to R19:
every item passes but the top-layer routing item, a fault of the command.
