Clock trunk pin tapers
======================

Every clock net above the leaf buffers carries the ``clock_trunk`` rule
(0.40 um on Metal2 to Metal5, ``flow/clock.tcl``), and ``make trunk-check``
measures each of its wire segments. On run full-11's final database (the
timing ECO's) it failed on pin tapers alone::

   [trunk] FAIL core_clk trunk: 804 trunk nets, 12672 wire segments, 9201 at double width or more, 3471 narrower as pin tapers, 0 narrower elsewhere
   [trunk] FAIL smp_clk trunk: 37 trunk nets, 572 wire segments, 438 at double width or more, 134 narrower as pin tapers, 0 narrower elsewhere
   [trunk] FAIL spi_sck trunk: 7 trunk nets, 157 wire segments, 128 at double width or more, 29 narrower as pin tapers, 0 narrower elsewhere

All 3,634 tapers are Metal2 segments at 0.20 um, 0.42 to 3.78 um long. The
main flow's routed database of the same run (``5_route.odb``) has 3,661.

Cause
-----

The detailed router tapers every rule net on its own. For each cell pin it
draws a box three tracks around the pin's access points, on the pin layer and
the layer above it (Metal1 and Metal2 here), and routes at the default width
inside it. Its settings ``AUTO_TAPER_NDR_NETS`` and ``TAPERBOX_RADIUS`` are
not options of ``detailed_route`` in this OpenROAD build. Some Metal2 is
needed at a pin in any case, because the pads of a stacked Via1 and Via2 hold
less than the 0.144 um2 minimum area of Metal2.

Trials
------

Attempts (a) and (b) route the clock nets alone. The trial database is run
full-11's ``5_1_grt.odb`` with every net that carries no clock removed (2,144
clock nets are left, and the check counts 848 of them as trunks), routed
again by global and detailed routing with the flow's layer adjustments and
three threads. Its stock route (trial trunk-t0) has 3,515 tapers, close to
the full run's count. Attempt (c) works on run full-11's own databases.

(a) Trunks on Metal3 to Metal5 (trial trunk-a). ``set_routing_layers -signal
Metal2-Metal5 -clock Metal3-Metal5`` gives the global router's clock layer
range to the non-leaf clock nets only, which are the trunks here. Metal2 then
carries the pin stubs and the leaves. Metal2 wire fell from 78,086 to
48,376 um and Metal4 rose from 2,144 to 30,622 um, and detailed routing took
the same time (289 s against 288 s). The tapers fell to 2,260, because the
router still routes the pin's gcell on Metal2 before it goes up. A global
route of every net of the same database, stock and with the clock range,
had no overflow in either. The clock range gave 5,688,583 um of wire against
5,785,761 um, Metal2 demand 100,537 against 105,247, and took 4 min 5 s
against 5 min 45 s.

(b) No taper (trial trunk-b). The only way to turn the taper off in this build
is through the router's saved settings (``writeGlobals`` and ``updateGlobals``
of ``TritonRoute`` in ``openroad -python``). With it off, pin access needs
room for the full rule at the pin, and it stops. It first found no access
point for the SRAM clock pins ``A_CLK`` of lane 1's context memory and
``A_BIST_CLK`` of ``u_smp_buf_l1`` (DRT-0073). With the rule taken off those
two nets, it found no access pattern for the clock multiplexers
``u_smp_clk_mux`` and ``u_spi_clk_mux`` (``sg13g2_mux2_2``, DRT-0087 and
DRT-0085). Nothing was routed.

(c) Widening after routing (``flow/trunk_taper.tcl``). Each default-width
Metal2 segment of a trunk is written again with the rule's width and its
ends kept, where the metal that widening adds on either side stays 0.24 um
from every other Metal2 shape (wires, the router's patches, vias, supply
wires, pins and obstructions, other nets and its own). The LEF asks 0.24 um
beside wires of 0.39 um and wider over a parallel run of 1 um. Where a stub
ends less than 0.24 um short of its own net's via pad, the widened end grows
to overlap the pad, because the step between them would leave a notch (the
first version of the step kept those narrow and left 682 on the routed
database). Tapers that would come too close to each other are widened in
turn, each against those widened before it. The step takes about one minute
on the full database, on one thread.

Before and after
----------------

The counts are those of ``scripts/layout/trunk_check.tcl`` on each database.

.. list-table::
   :header-rows: 1

   * - Database
     - Before
     - After
     - Kit DRC, new markers
   * - Run full-11, final (ECO)
     - 3,634 (3,471, 134, 29)
     - 508 (485, 20, 3) with (c)
     - 0
   * - Run full-11, routed (main flow)
     - 3,661 (3,483, 134, 44)
     - 525 (500, 16, 9) with (c)
     - 0
   * - Clock-only trial, stock layers
     - 3,515 (trunk-t0)
     - 367 with (c)
     - not run
   * - Clock-only trial, trunks on Metal3 to Metal5
     - 2,260 with (a) (trunk-a)
     - 257 with (a) and (c)
     - not run
   * - Clock-only trial, taper off
     - not routed with (b) (trunk-b)
     -
     -

The counts in brackets are core_clk, smp_clk and spi_sck. On the full
databases the longest taper left is still 3.780 um. No trunk segment away
from the pins is narrow in any of them.

DRC was judged with the kit's KLayout deck (tables ``metaln``, ``via1`` and
``vian``, flat) on windows 3 um around every taper of the database before
widening (1,838 windows and 115,070 um2 on the routed database, 1,832 and
114,982 um2 on the final one), cut from the DEF read with the
platform's LEFs and layer map. The same windows cut before and after gave the
same markers, rule for rule, so widening added none. The markers that both
have come mostly from shapes cut at the window edges. A first try that widened every taper of
the routed database added 264 markers (M2.b 244, M2.e 20). The router's
``drt::check_drc`` saw none of them, not even a gap of 0.175 um between a
widened stub and a neighbour's Metal2, so it was not used. ``check_antennas``
reports no violation on the routed database before or after.

What is left
------------

Of the 525 tapers left on the routed database, 224 are blocked by their own
net (mostly a via pad of the same trunk on the next track, joined to the stub
by a short jog), 136 by other nets, pins or supplies, and 165 by another
taper that was widened first.
Metal2 tracks are 0.48 um apart, so a 0.40 um wire leaves 0.18 um to a
default wire on the next track, below the 0.21 um minimum. A taper can only
be widened where the next track is free along it. Moving the trunks up to
Metal3 (attempt (a)) would remove about 30% more in the trial (257 against
367). Global routing of the whole design takes it without overflow, but no
detailed route of the whole design was made with it, so it is not in the
flow.

Not checked: a full run of the flow with the new step (timing, the whole
chip's DRC in sign-off, run time), and the timing ECO's routing, which does
not run this step, so trunks that the ECO routes again keep their tapers.
