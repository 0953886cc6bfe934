Timing ECO on the routed chip
=============================

Run eco-1 repaired the routed database of run full-1 (commit ``782df83``)
against its extracted wires, with ``make eco NUM_CORES=12``, and took the
result through the final stage and the finishing step to a full ``signoff
run``. The flow and configuration are those of commit ``46867c1``, except
that the func round ran with the fill cells removed after its first timing
report (see below). All figures below are from the logs of that run unless a
line names another.

First attempt: changed nets timed without wires
-----------------------------------------------

The first version of the ECO (run eco-0, commit ``c4ae8ff``) read the
extracted wires of run full-1 and repaired setup from -2.34 ns to -0.23 ns
inside its session. Extracted again after routing, its result read::

   worst slack max -2.71
   tns max -1497.06

The session had no placement estimate, so every net that the repair created
or changed was timed with no wire at all (``EST-0027 no estimated parasitics.
Using wire load models``). Its fanout buffers were therefore sized for a bare
pin load: ``fanout8869`` (``sg13g2_buf_1``) drove 0.334 pF with 2.1 ns edges
on the worst path once routed. The in-session figure of -0.23 ns was never
real.

Rounds with estimated changed nets
----------------------------------

``flow/eco.tcl`` now works in rounds. Each round:

* estimates every net from placement at 1.25 times the platform's wire
  capacitance, then reads the extracted wires over it, so that a net the
  repair leaves alone keeps its extracted wire and a net it creates or changes
  is estimated (the second half did not hold: the timer drops the estimates
  when it reads a SPEF, so a changed net had no wire; run full-17's record
  tells how it was found and mended);
* repairs, legalizes only the new and resized cells (the rest are locked),
  drops the wires of the nets whose pins changed, routes them again
  incrementally, repairs antennas for up to three rounds, and places fill.

The factor of 1.25 comes from a comparison on run full-1 of the placement
estimate with the extracted wires (a script in the scratch build, not kept):
the median ratio is 0.93 to 1.13 in every band of net capacitance, 1.09 to
1.13 above 64 fF, and a tenth of the nets above 64 fF are 1.5 to 2 times the
estimate. The slow corner at sign-off adds 12% to the nominal extraction.

The round in mode func (the flow's constraints, scan enable free):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - extracted wires of full-1, before repair
     - setup -2.34 ns, TNS -26.59 ns; hold -0.09 ns
   * - tie cells
     - 656 moved beside the SRAM pins they drive
   * - slew, capacitance, fanout
     - 72, 70 and 41 violations; 38 cells resized, 173 buffers in 147 nets
   * - setup, 0.4 ns margin
     - 1,596 endpoints; 268 resized, 84 buffers, 62 pin swaps; in session -0.568 ns against the margin
   * - hold, 0.05 ns margin
     - 53 endpoints, 36 buffers, +0.050 ns
   * - legalization and routing
     - 1,189 cells new, resized or moved; 1,674 nets touched; router converged to 0 violations, then three antenna rounds (59 diodes in the first), 0 antenna violations
   * - extracted again, both corners of the flow
     - **setup -0.96 ns, TNS -2.60 ns; hold +0.05 ns**

The round's log was overwritten when the round was started again by mistake
and stopped before it read its inputs; the figures above were read from it
before that. The round ran with the fill cells removed just before global
routing started; the script now removes them first (see below). Its content
stamp was renewed by hand rather than by running the 55-minute round again.
The two orders do not give the same database: the current script, run from
the same input in trial eco-ndr (which also differs in the clock nets' rule,
below), changed 1,190 cells and 1,680 nets.

The worst path left, in OpenSTA with the slow Liberty and the round's
nominal extraction, runs from a lane's ``send_index`` to ``u_loop/word[1]``
at -1.08 ns::

   1    0.217    2.806    2.148    8.088 ^ u_core/g_lane[1].u_lane/_3455_/Y (sg13g2_a22oi_1)
   1    0.087    1.245    1.874    9.962 v u_core/u_loop/_7858_/Y (sg13g2_o21ai_1)

These cells come in one size only, and setup repair could not buffer their
nets (``RSZ-0075 makeBufferedNet failed``). 573 outputs still switch slower
than 1 ns at the slow corner. The core reset tree, which missed recovery by
1.135 ns in run full-1, now meets it by 0.44 ns in the same view.

Round in mode shift
-------------------

Mode func cuts hold between the clock domains, so the flow never repaired the
paths that are one clock in mode shift (``scan_in[0]`` to the first flop of
chain 0, and the SPI request registers into the bridge). A round under the
constraints of mode shift repairs hold only. On the func round's database it
found 51 endpoints, worst -1.83 ns at ``scan_in[0]``, and met them with 15
hold buffers. Its incremental detailed routing then stopped twice in its
fourth pass with ``DRT-0206 checkConnectivity error``: 176 clock nets,
mostly the lanes' gated ``datapath_clk`` trees, lost pins. The first of the
two tries also repaired slew and capacitance (18 buffers, then 5 hold
buffers) and ended the same way, so slew repair is not the cause. Before
both, a try had stopped at once with ``EST-0104 inconsistent parasitics
state``, because the fill cells were removed after the parasitics were set;
the script now removes them first.
The round stays out of the chain until the routing fault is understood, and
the shift-mode hold misses stay listed.

Sign-off of eco-1: the ECO broke the clock nets
-----------------------------------------------

The chain took the func round's database through the final stage (5 min) and
the finishing step, then ran ``signoff run signoff/gouda_trk.toml -j 8
--record`` on it from 20:34. Its routing and layout checks found that the
database is no longer whole::

   fail opens: 294 of 61871 signal nets open: clknet_7_17_0_core_clk_pad_regs (clkbuf_leaf_5_core_clk_pad_regs/A on Metal1 at 614.210 837.475 um does not reach clkload9/A), ...
   fail rules/Min_Area/Metal3: 326 ... clknet_0_core_clk_pad at 1231.680 951.720 um, ...
   fail slow_1p08V_125C: 294 of 61840 loaded nets have no or partial parasitics (unrouted or open?): core_clk_pad, spi_sck_pad, u_core/smp_clk_root, ...

Every net that these checks and the LVS check name is a clock net, most of
them with the clock-trunk rule: the clock pad nets, trunk nets such as
``clknet_0_core_clk_pad`` and leaf nets. (The full list of 294 is in the
run's report, which is written when the run ends.) The
ECO touched none of the cells on the first one (``clkbuf_7_17_0``,
``clkbuf_leaf_5`` and ``clkload9`` stand where run full-1 put them), so the
damage is not in the nets whose wires the round removed. Run full-1's routed
database had passed the same checks. The broken nets also explain the shift
round's routing fault above: it started from this database. The router's own
connectivity check passed at the end of the func round, so the damage comes
after or outside it; the cause is not yet found. A trial that takes the
non-default rule off the clock nets for the ECO's routing and puts it back
afterwards is below.

A decode of the stored wires (OpenROAD's ``dbWireDecoder``, a script in the
scratch build, not kept) shows that the ECO's router wrote the untouched
trunk nets again, with the rule applied to segments that run full-1 had left
at the default width. ``clknet_0_core_clk_pad`` had 4 rule changes over 12
paths in run full-1, its Metal1 pin-access paths at the default width; after
the ECO it has 9 over 12, including Metal1 paths, and a new patch shape.
``clknet_7_17_0_core_clk_pad_regs`` went from 48 paths with 27 rule changes
to 56 with 44. The trunk check agrees: 1,385 segments at the default width
near pins after the ECO, against 2,312 in run full-1.

The timing figures of this run are therefore not those of a whole chip: the
294 open nets have no or partial parasitics. As read, with the run's own
extraction, against run full-1:

.. list-table::
   :header-rows: 1

   * - Item
     - full-1
     - eco-1 (clock nets open)
   * - setup, func, slow
     - -3.258 ns, 533 endpoints, -162 ns
     - -1.677 ns, 120 endpoints, -24.7 ns
   * - recovery, func, slow
     - -1.135 ns, 92 endpoints
     - -0.020 ns, 8 endpoints
   * - hold, func
     - -0.063 ns at fast, 6 endpoints
     - met at every corner
   * - hold, shift
     - -2.203 ns at slow, 31 endpoints
     - -1.885 ns at slow (1 endpoint), -0.818 ns at fast (41)
   * - slew over Liberty's limits, slow
     - 222 pins
     - 8 pins (worst a diode input, 3.24 ns against 2.51)
   * - capacitance over Liberty's limits, slow
     - 75 pins
     - 6 pins (worst ``u_sched/bus_l2_word[9]``, 495 fF against 300)

The same run's DRC read the filled GDS of the ECO. The density deck found
no window below its limits, so the metal gap fill of the finishing step closed
the 19 windows of run full-1; the front-end and well decks found nothing. The
back-end deck found two Metal2 spacing markers (M2.b) besides the kit's bond
pads against their I/O cells (Pad.fR, not counted by the command), and the
extra rules found the routing check's minimum-area markers again (M2.d 96,
M3.d 326, M4.d 70, M5.d 14). The deck of the extra rules that ran longest (2 h 30 min) added nothing. The run ended ``SIGNOFF FAIL``: 23 checks passed; routing, LVS, parasitics and slack failed; drc and electrical are open under their pending rows. It wrote its figures to ``runs/signoff.csv`` (``--record``, the file is written by the command).

Trials after eco-1
------------------

Two trials ran from run full-1's routed database with scratch copies of
``flow/eco.tcl`` (in the build folder, not committed), each on six threads in
a flow variant of its own. Neither is in the chain.

**eco-ndr** takes the clock-trunk rule off the 606 clock nets that carry it
before the ECO's routing and puts it back afterwards. Its router converged
faster (8,916, 1,248, 1,036, 3 and 0 violations against eco-1's 11,324,
3,442, 3,320, 157, 15, 5, 5 and 0), three antenna rounds left none, and the
flow's extraction read setup -0.95 ns, TNS -2.15 ns and hold -0.08 ns. But
the router wrote every clock trunk again at the default width: ``make
trunk-check`` on its final database finds no trunk segment at double width
(core_clk 8,103 segments, 3,001 of them pin tapers and 5,102 narrow
elsewhere). So the router rewrites every net it loads, not only those the
ECO touched. Without the rule the damage is smaller but still there:
``signoff run --only routing`` on eco-ndr's final database (a copy of the
configuration pointed at the trial's variant, in the build folder) found 89
clock nets open (``clknet_7_4_0_core_clk_pad_regs``: a flop's CLK pin does
not reach ``clkload4/A``) and 127 minimum-area markers on clock nets (Metal2 34, Metal3 81, Metal4
12), with no short or spacing marker; the top-layer item failed as in every
run (the tool fault of ``signoff/pending``). The rewrite of loaded clock nets by the
ECO's router is therefore lossy with or without the rule, and the rule makes
it worse. Until that is solved, no post-route ECO on this flow can be signed
off.

**eco-trial** holds edges to 1 ns in the func round's slew repair
(``set_max_transition 1.0`` inside the session), which buffered 778 nets with
1,138 buffers; setup repair then started from 812 endpoints instead of 1,596
and ended at -0.223 ns against its 0.4 ns margin in the session. It changed
2,797 cells and 4,799 nets. After routing and three antenna rounds (0
antenna violations left), the flow's extraction read **setup -0.03 ns, TNS
-0.03 ns and hold -0.04 ns**, against -0.96, -2.60 and +0.05 ns for eco-1's
func round. Its clock nets went through the same router, and it was not
taken to sign-off. Holding edges to 1 ns is the fix for the setup misses once
the routing fault is solved.

Run eco-2: routing around held nets
-----------------------------------

Run eco-2 took the same input as eco-1, the routed database of run full-1
(commit ``782df83``), through the ECO as restructured in commit ``d0398e7``
and the commits after it, on eight threads. All figures below are from its
logs unless a line names another run.

Timing that matches sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off writes its corner SPEF files with the extracted values unchanged and
a capacitance unit of 1.12 pF at the slow corner and 0.88 pF at the fast one.
The flow's extraction of the same database carries the same values with a
unit of 1 pF. In one OpenSTA session with the flow's constraints on eco-1's
final database (trial cal), the flow's SPEF read -0.96 ns and sign-off's slow
SPEF read -1.68 ns, sign-off's own figure. On the worst path the
``sg13g2_a22oi_1`` drove 217 fF with the one and 243 fF with the other, and its
edge grew from 2.80 to 3.13 ns. The setup margin of 0.4 ns that eco-1 used
in place of this factor was too small on exactly the paths that mattered.
(A first guess, that the platform's 2 ohm a cut against the kit's 20 made
the difference, was wrong: with the kit's values set on the cut layers the
extraction wrote the same SPEF, so the extractor takes its via resistance
from its rules.)

The ECO now reads the extracted wires with the same factors
(``flow/spef_scale.py``). Its func round started at **-3.26 ns**, TNS
-184.35 ns and hold -0.06 ns, which are sign-off's figures for run full-1
(-3.258 ns, hold -0.063 ns). The setup margin is now 0.2 ns, for the
estimate of the changed nets only.

Placement rounds
~~~~~~~~~~~~~~~~

``flow/eco.tcl`` no longer routes. Its func round moved the 656 tie cells
beside their SRAM pins; slew repair with edges held to 1 ns found 1,236 slew,
41 fanout and 16 capacitance violations and resized 916 cells and added
1,310 buffers in 990 nets; setup repair took the 751 failing endpoints from
-1.158 ns (against its margin) to -0.320 ns with 198 resized cells, 88
buffers and 48 pin swaps, and stopped there (RSZ-0062); hold repair added 7
buffers. Legalization with the unchanged cells locked moved no cell more
than 131 um. The round changed 3,134 cells and removed the wires of 4,082
nets, leaving 5,532 to route. With the changed nets estimated it read
setup **-0.32 ns**, TNS -1.26 ns and hold +0.05 ns.

The shift round (the constraints of mode shift, hold only) locked every
placed cell before its hold repair and read the extracted wires of the nets
that the func round had left alone. It started at -2.20 ns (sign-off's
figure for full-1 was -2.203 ns) and ended at +0.05 ns with 74 cells new or
moved and 56 more nets to route, 5,662 in all.

A fault in that round's input is known: ``flow/spef_drop.py`` compared the
SPEF's unescaped names with the database's escaped ones, so it left out only
1,536 of the 4,082 func-round nets that the SPEF holds. The shift round
therefore read the old extracted wires, not an estimate, on 2,546 nets that
the func round had changed. It repairs hold only, in a mode whose misses are
at scan_in[0], so the effect is on the choice of its 74 cells; sign-off's
hold figures for mode shift below are the measure. The script is corrected
in a later commit (see the end of this section); the next ``make eco`` runs
again from the shift round.

Routing with every other net held
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed router writes every net it loads again. Two trials on the way
to the scheme below showed what that costs and what holding nets costs:

* **eco-clk** held only the clock nets as special wires and let the router
  load the signal nets with their wires. From 11,724 violations after its
  first pass and 3,084 after its third, the router's connectivity check found
  eight untouched signal nets apart (``u_core/res_word[49]`` and others: "1 pin
  not visited"), and the router then crashed (signal 11 in
  ``io::Writer::updateDbAccessPoints``). So the rewrite is lossy for signal
  nets too.
* Holding every untouched net, with the held nets keeping their cell pins,
  a first routing pass crashed in the same function once it wrote its result
  (trial eco-2a, after eight passes). Held nets now leave their pins
  unconnected in the routing session only.
* A fresh global route of the touched nets does not see the held wires: its
  first detailed pass left 48,129 violations. Global routing now runs once,
  incrementally from the routed database's guides, with the touched nets
  marked for rerouting, and the first pass leaves 7,346.
* In a test of 302 random nets on run full-1's database, holding every other
  net stalled at 78 violations, and holding only the clock nets at 35: a held
  net that crosses the pin of a moved cell cannot get out of the way.

So the ECO routes in rounds (``make eco``, the Makefile's comments): each
round holds every net that is neither touched nor released, routes the rest
afresh, and releases for the next round the held nets that the router names
in the violations it could not clear. No net is ever loaded with wires into
the router, so none is written again.

The routing rounds of eco-2 (detailed-router violations at the end of each
pass, from ``build/flow/logs/.../eco/5_eco_route_N.log``):

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed afresh
     - Passes
     - Violations, first and last pass
     - Released for the next round
   * - 1
     - 5,662 touched
     - 8
     - 7,346 to 1,375
     - 1,039 held nets
   * - 2
     - 5,662 touched, 1,039 released
     - 8
     - 7,532 to 266
     - 111 more (1,150 in all)
   * - 3
     - 5,662 touched, 1,150 released
     - 20
     - 7,517 to 228
     - last round

Of the 228 violations left in round 3, 167 name a supply net: the router
ran Metal4 wires and vias of SRAM pin nets (``u_core/bus_l2_word[26]``,
``u_core/ctx_bist_rdata[4]`` and others) over VDD and VSS shapes beside the
context and sample SRAMs. Releasing by name cannot clear those, since the
nets in the way are not named: a held net that blocks the way to a pin shows
up only as the supply short that the router chose instead. The next step is
to release held nets by place, every held net with a wire near a violation.

The last round's antenna repair found 8 antenna violations and inserted 11
diodes. The detailed route that follows it loads the round's own wires: the
count rose to 619, fell to 391, rose to 536 in the eighteenth pass and ended
at 438 (against 228 before the repair). The next ``repair_antennas`` reported
no antenna violation (GRT-0012) but returned true, so the script's loop went
on to a second and a third repair round, each with another full detailed
route that loaded the wires again: the count ended at 600 after the second
and at **866** after the third.

The splice then refused the result: touched net
``u_core/g_lane[0].u_lane/u_close/net8828``, of two pins, had no wire in the
routed database ("was not routed"). This was first put down to the repeated
loading of the round's own wires. Run eco-3 showed otherwise (below): the
incremental global route gives no guides to any net that the placement rounds
created (2,164 in eco-3, this net among them), and the detailed router leaves
such a net unrouted without a message. So eco-2 has no final
database, and nothing of it went to ``signoff run``.

Where eco-2 stands
~~~~~~~~~~~~~~~~~~

Eco-2 stopped at the splice (above), so no sign-off figure of it exists.
The next steps, in order:

* release held nets by place: every held net with a wire within a micron of
  a violation the router could not clear, which reaches the nets behind the
  supply shorts. This is now in ``flow/eco_freeze.py`` (``ECO_RELEASE_NEAR``);
  on eco-2's round-2 report it released 657 held nets, in a run of the
  freeze script alone, not yet in a routing round;
* stop the antenna loop once ``check_antennas`` finds nothing, as the stock
  flow's loop does (now in ``flow/eco_route.tcl``), and better, repair
  antennas before the last round so that no detailed route loads a wire;
* ``flow/spef_drop.py`` is corrected (on eco-2's inputs it now leaves out all
  4,082 changed nets that the SPEF holds), so the ECO runs again from the
  shift round;
* then ``make signoff`` on the result.

Run eco-3: hold in the view of the extracted wires
--------------------------------------------------

Run eco-3 took the same input again, the routed database of run full-1
(commit ``782df83``), through the ECO of commit ``f0ea876`` on eight
threads. Figures are from its logs unless a line names another run.

What repair_timing judges
~~~~~~~~~~~~~~~~~~~~~~~~~

A first start of this run, with eco-2's scripts and the corrected
``flow/spef_drop.py``, ended its shift round at hold -1.45 ns with one
endpoint failing, by its own report. Its database, read again with the same
SPEF in a scratch session (trial hdiag), showed hold -1.655 ns and a TNS of
-87.9 ns over 1,330 endpoints. In that session ``repair_timing -hold``, with
every cell locked so that it could change nothing, reported TNS -87.9 ns in
its first line and -0.85 ns from its tenth on, without one buffer; reading
the SPEF again gave -87.7 ns. So ``repair_timing`` estimates every net from
placement again as it starts, and the ECO's rounds had repaired, and
reported, the placement estimate, not the extracted wires. The same session
on eco-2's func round read setup +0.26 ns (its own report had -0.32 ns) and
hold -0.47 ns (its own +0.05 ns).

The rounds now judge their result in the view of the extracted wires
(``gouda_view`` in ``flow/eco.tcl``): the routed database's SPEF without
every net touched so far, scaled as sign-off scales it, read over the
placement estimate of the touched nets. Hold is repaired in that view by
delay cells, one at a time against the worst path: on the port's net for a
path from an input port (``sg13g2_dlygate4sd3_1``), else at the endpoint pin
(``sg13g2_dlygate4sd1_1``). A cell goes in only where the setup slack through
its pin stays 0.2 ns above its delay (bounded at 0.9 and 0.5 ns), in mode
func as timed in the round and, in the shift round, also at the func round's
slack for that pin. Legalization moves the new cells, so the round judges
again and repeats, up to three passes.

Placement rounds
~~~~~~~~~~~~~~~~

The func round repeats eco-2's edits, which are deterministic: 656 tie cells
beside their SRAM pins, slew repair with edges held to 1 ns, setup repair
to -0.32 ns by its own (estimated) report, and 7 hold buffers; 3,134 cells
changed. In the view of the extracted wires it then read:

.. list-table::
   :header-rows: 1

   * - Func round, flow constraints (scan enable free)
     - Setup
     - Hold
     - Hold TNS
   * - after repair_timing
     - +0.26 ns
     - -0.47 ns
     - (not printed)
   * - after hold pass 1 (413 delay cells), legalized and judged again
     - +0.26 ns
     - -0.142 ns
     - -3.389 ns
   * - after hold pass 2 (164 more)
     - +0.26 ns
     - -0.109 ns
     - -0.458 ns
   * - after hold pass 3 (18 more)
     - +0.26 ns
     - -0.057 ns
     - -0.134 ns

The worst hold paths before the passes were the scan enable to the scan
flops' SCE pins (-0.47 ns), the L2 sample inputs to ``sample_l2`` (-0.36 ns)
and register-to-register paths in the lanes (-0.16 ns and less). Seven
port-rooted cells took the first two groups (scan enable, the four L2
sample inputs, two scan inputs). Legalization moves each new cell off its
endpoint, and the nets that feed it change from extracted to estimated, so
each pass left some endpoints short again; three passes converged.

The shift round (the constraints of mode shift, hold only, no repair_timing)
started at -2.20 ns, sign-off's figure for full-1, and ended at -0.057 ns,
TNS -0.104 ns, with 120 delay cells: four on the scan_in[0] net ahead of
chain 0's first flop, a sample-domain flop whose clock passes the sample
clock multiplexer (2.58 ns of insertion at slow), and 116 at endpoint pins.

Both rounds left the same 22 endpoints to the setup guard, all window-close
integrator D pins of lane 0 with 0.39 to 0.69 ns of setup slack in mode
func; five of them miss hold, by -0.057 ns (``integrators[63]``) and
-0.013 ns or less. The ECO changed 3,849 cells and leaves 6,577 nets to
route.

Routing rounds, and why they never routed a third of the nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three rounds (commit ``f0ea876``, eight threads; held nets released by
name and, from round 2 on, by place within 1 um of a violation):

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed afresh
     - Passes
     - Violations, first and last pass
     - Released for the next round
   * - 1
     - 6,577 touched
     - 8
     - 7,659 to 1,518
     - 1,105 by name, 2,603 by place
   * - 2
     - 6,577 touched, 3,708 released
     - 8
     - 12,028 to 642
     - 423 by name, 1,528 by place
   * - 3
     - 6,577 touched, 5,659 released
     - 20
     - 13,696 to 383 in pass 16, 459 in pass 20
     - last round

Of round 3's 459 violations, 262 are Metal2 spacing or shorts between a
routed net and a held one, mostly in the pin rows of the SRAMs (for example
``u_core/buf_addr[4]``'s via stack between the held wires of the two
neighbouring pins of the L2 sample buffer); only 36 of them lie within 3 um
of a cell that the ECO changed. Another 126 are Metal4 shorts to the SRAMs'
own supply pins, by nets that cross an SRAM between those pins (for example
``u_core/ctx_bist_rdata[13]``, which run full-1 took round the west end of
the context SRAM), with 38 more Metal5 and Via4 markers against the supply
over the SRAMs. A trial that also released every held net with a Metal1 or
Metal2 shape over a changed cell (trial cells, 6,282 more nets in round 1)
ended round 1 at 1,175 violations against 1,518, which does not pay for
twice the nets.

Round 3 was first run as the last round, with antenna repair: check_antennas
found 24 nets over their ratio, and the detailed route after the repair,
which loads the round's own wires, went from 459 to 894 violations in its
fifth pass. It was stopped there, and no round now repairs antennas unless
it ends clean (commit ``07eb8c5``). Round 3 again without the repair ended at
459, as before.

The splice then refused the result on the same net as eco-2's,
``u_core/g_lane[0].u_lane/u_close/net8828`` ("was not routed"). That net is
new: the func round's slew repair created it between ``wire8829`` and a
NAND input 167 um apart. A copy of the splice that lets unrouted nets pass
(trial t3) counted **2,164** touched nets without a wire. In a scratch
session (trial grtdiag) the placed database's touched nets had guides on
4,413 nets, every one an old net that kept run full-1's guides, and none on
the 2,164 nets that the placement rounds created; after
``global_route -start_incremental``, the pin taken off and on again, and
``-end_incremental``, the count was the same. The detailed router routes
nothing without guides and says nothing about it, so the rounds' violation
counts above leave out a third of the nets that they had to route, and
eco-2's counts likewise.

``flow/eco_grt.tcl`` now routes every net globally, with the base run's layer
adjustments (commit ``5818b7e``). It routes the nets that have no wires, the
6,577 touched ones (GRT-0014), and all of them get guides, with no overflow. ``flow/eco_freeze.py`` refuses a touched net of several pins that
has no guides; on the incremental database of eco-3 it refuses 2,164 nets.

Run eco-4: the routing rounds with every touched net guided
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run eco-4 takes eco-3's placement rounds unchanged (their content stamps
did not change) through the new global route and the three routing rounds,
at commit ``5818b7e`` on twelve threads. Global routing gave guides to all
6,577 touched nets, with no overflow. The rounds so far:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed afresh
     - Passes
     - Violations, first and last pass
     - Released for the next round
   * - 1
     - 6,577 touched
     - 8
     - 15,488 to 2,109
     - 1,163 by name, 3,617 by place
   * - 2
     - 6,577 touched, 4,780 released
     - 8
     - 20,406 to 716
     - 558 by name, 1,855 by place

With every touched net routed, the first pass leaves twice eco-3's count.
Round 1's 2,109 violations are nearly all on Metal2 between a routed net and
a held one (2,041), and 1,592 of them overlap a cell that the ECO changed:
held wires run over the new and moved cells' pins. There are no markers
against the SRAMs' supply pins any more: the new guides keep the nets off
the SRAMs. Round 2's 716 are again Metal2 markers against held nets (660),
now away from the changed cells (505 more than 3 um from one) and from the
SRAMs (655 more than 50 um from one). Round 3 (13,770 nets, 20 passes)
read 22,109, 7,717, 7,659, 876, 468, 405, 371, 351, 341, 335 and 326
violations in its first eleven passes, about five minutes a pass. The machine
was replaced during its twelfth pass, and the build folder went with it, so
round 3 has no final count, and the splice, the final database and sign-off
never ran on run eco-4.

After eco-4 the flow changed course: the main flow now closes timing before
detailed routing, against the same wire factors that sign-off uses, with edges
held to 1 ns and the cross-tree hold paths of mode shift repaired (see the
record of run full-2). The ECO stays in the Makefile for the last few misses
of a routed database; it is not part of ``make signoff``.
