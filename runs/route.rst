First routed chip
=================

Run full-1 took commit ``782df83`` from a clean build folder through
synthesis, floorplan, placement, clock trees, global and detailed routing and
the merged GDS with ``make final NUM_CORES=8``. Two trials on the placement of
run place-rebuffer came before it and decided its settings.

SPI port budget
---------------

Run cts-1 had ended at -0.83 ns on the SPI port paths (see *First clock
tree*). The interface gives the SPI delays at the pins, so the SDC now takes
every port delay against the clock at its pin, and the signoff configuration
keeps its default pin timing for pads. On the same placement and tree (trial
cts-2) the SPI paths then read::

   u_core/u_spi/req_wdata[0]/D        required 39.42  arrival 37.81  slack  1.61
   u_core/u_spi/shift_in[0]/D         required 39.33  arrival 37.52  slack  1.80
   u_core/u_spi/bit_count[1]/RESET_B  required 39.51  arrival 38.37  slack  1.14
   spi_miso (output)                  required 22.80  arrival  6.30  slack 16.50

The sample inputs and the scan inputs are now timed at their pins too, so the
flow pads them for hold.

Clock tree
----------

The tree builder reads only ``CTS_ARGS`` when it is set, so the fanout limit of
8 is given there again. After repair, 606 clock nets that feed another buffer,
clock gate or clock mux get a rule of double width and double spacing
(``clock_trunk``), and the leaf nets keep the default rule. Global routing
dropped that rule on one net to relieve congestion::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_leaf_1_core_clk_pad

That net feeds a lane's clock gate, so it is a trunk, and the trunk-width
check lists it.

The worst path after the tree in trial cts-2 ran through 16 ``sg13g2_buf_1``
cells that setup repair at placement had strung onto a side branch of the
window close (1.9 ns). The clock stage now strips every ``rebuffer`` cell
before it repairs against the built tree.

Antenna diodes and the lane fences
----------------------------------

The first global route on the trial stopped in antenna repair::

   [INFO DPL-0035]  ANTENNA_124
   [INFO DPL-0035]  ANTENNA_118
   [ERROR DPL-0036] Detailed placement failed.

Antenna repair legalizes its diodes without the lane groups, and a diode that
lands inside a lane fence it does not belong to must leave the fence, which is
further than the legalizer's reach. The fences have done their work by then,
so ``flow/route.tcl`` releases them before global routing. The trial then
routed globally with no overflow and no antenna violation left.

Full run
--------

Run full-1 took the odd-phase carrier NCO, the pin-timed ports, the new
tracks and the route settings from a clean build folder to the merged GDS
(``make final NUM_CORES=8``). The stages read:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Note
   * - placement
     - -0.61
     - -0.65
     - -0.61
     - one window-close integrator on a 1 mm wire
   * - clock tree
     - -0.53
     - -1.44
     - 0.00
     - 606 trunk nets at double width
   * - global route
     - +0.02
     - 0.00
     - +0.05
     - flow estimate after repair, no overflow
   * - detailed route
     -
     -
     -
     - 0 router violations, 0 antenna violations, 61% utilization

Global routing needed 30 extra congestion iterations and then dropped the
trunk rule on one net (GRT-0273, above). Detailed routing took 2 h 9 min on
eight threads, three rounds of it for antenna repair (56, 13 and 1
violations). The quadrant paths of the carrier NCOs no longer appear among the
worst paths at any stage.

Sign-off timing and why it differs
----------------------------------

``signoff run`` on the routed chip gave, with its own extraction::

   fail setup/func/slow_1p08V_125C: -3.2584 ns, ... send_index[2] to u_core/u_loop/word[1]; 533 of 12737 endpoints miss, by 162 ns in all
   fail recovery/func/slow_1p08V_125C: -1.135 ns, u_core/u_core_rst/release_n to ... rates_l1[1]/RESET_B; 92 of 5958 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.06311 ns ...; 6 of 12695 endpoints miss
   fail hold/shift/slow_1p08V_125C: -2.2033 ns, scan_in[0] to u_core/u_capture/buf_l1_data[2]/SCD; 31 of 18667 endpoints miss

The flow had read +0.02 ns at global route. The difference is in the wires.
On the worst path an ``sg13g2_a22oi_1`` drives the lane's record word to the
loop filter in the east column, and an ``sg13g2_o21ai_1`` drives it on:

.. list-table::
   :header-rows: 1

   * - Net driver
     - Global-route estimate (pF)
     - Extracted (pF)
   * - ``g_lane[1].u_lane/_3455_`` (a22oi_1)
     - 0.16
     - 0.22
   * - ``u_loop/_7858_`` (o21ai_1)
     - 0.08
     - 0.15

The path reads +0.05 ns with the global-route estimate and -2.34 ns with the
flow's own extraction of the routed wires in OpenSTA. The estimate is light on
long nets, so repair left weak cells on them. The reset tree shows the same
cause: ``sg13g2_buf_1`` fanout buffers drive up to 0.43 pF with 2.7 ns edges.

The shift-mode hold misses are paths that the flow never timed for hold. The
first flop of chain 0 is a sample-domain register, and mode func cuts hold
between ``core_clk`` and ``smp_clk``, so no hold buffer went onto
``scan_in[0]``. The same holds for the SPI-to-core request registers, which
are one clock in mode shift.

The fix is a timing ECO on the routed database that repairs against the
extracted wires (``make eco``, flow/eco.tcl). The next full run also needs a
heavier wire estimate or a tighter slew limit at placement, so that the
repair sees the long nets, and a hold pass in mode shift.

Sign-off checks of run full-1
-----------------------------

Passed: lock, design, bench, coverage, mutants, gatesim (memory BIST among the
runs), size, equiv, rtl, structure, crossings, placement, macros, grid,
antenna, power, ir, lvs, corners, parasitics, clocks, sdc, constrained and
exceptions. Failed: slack and electrical (above), routing only on the ports
that sit on the bond pads, and the density deck (19 windows of 800 um below 25%
on Metal2 to Metal5). The front-end and well decks found nothing. The kit's
extra DRC rules were still running after 75 minutes when the run was stopped,
so it has no verdict line. Static drop read 0.46% on VDD and 0.41% on VSS.

Timing ECO
----------

``make eco`` first ran with the extraction in its own session::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(405.5, 514.84) end=(405.6, 516.6), layer Metal2 on net u_core/net7990

``extract_parasitics`` drops the router's patches from the database it reads,
so the extraction now runs in a session of its own and hands the repair a
SPEF. Against those wires the repair read -2.34 ns before and -0.23 ns after
(setup margin 0.3 ns, changed nets estimated), and +0.05 ns of hold. It moved
656 tie cells beside their SRAM pins and touched 2,535 nets. Detailed routing
of the touched nets converged to 0 violations, and the antenna round that
followed was still running when the session's runs were stopped. The ECO has
not been through final, GDS or sign-off.

Between 10:30 and 11:04 a test of the finishing target, run with RESULTS and
STAMPS overridden, re-ran the flow in the same build folder. The trials cts-2,
grt-1 and grt-2 ran in that window, so their figures may come from a mixed
placement. Run full-1 was rebuilt from synthesis afterwards.

Not checked here: a sign-off verdict on any database after the ECO, and the
kit's extra DRC rules on run full-1.
