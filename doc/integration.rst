Gouda-TRK integration notes
===========================

Gouda-TRK is a complete chip in a 49-pad frame on IHP SG13G2: a 2,233.98 um
square die (4.99 mm2) with 31 signal pads, five core VDD and five VSS pads and
four IOVDD and IOVSS pairs. The core runs at 1.2 V and the pad ring at 3.3 V.
It takes 2-bit I/Q samples of L1 and L2 from the RF front end on a forwarded
40.92 MHz clock, runs from a 122.76 MHz core clock, and talks to the host over
SPI. This document gives you what you need to place the die in a package and on
a board, and to build its hand-off views. The registers, the SPI protocol and
the behaviour at the ports are specified in *Gouda-TRK interface*.

Figures are from run full-18 (``make signoff`` at commit ``07f98db``, the
timing ECO's database). The design is not signed off: its verdict is SIGNOFF
OPEN, on one item that is a fault of the sign-off command (see Known
limitations).

Pads
----

The table gives every pad, side by side, with the centre of its 70 by 70 um
bond pad (TopMetal2) in die coordinates, the origin at the lower left corner of
the die. The west and east sides are listed from south to north, the north and
south sides from west to east. The table is generated from the signed database
by ``make integration-tables`` (``scripts/views/integration_tables.tcl``).

.. include:: integration_pads.inc

Input pads are ``sg13g2_IOPadIn``. ``spi_miso``, ``irq`` and ``tmark`` drive
through ``sg13g2_IOPadOut16mA`` and the scan outputs through
``sg13g2_IOPadOut4mA``. No pad is bidirectional, and no output is ever in high
impedance.

Supplies
--------

.. list-table:: Supplies, currents from run full-18, commit 07f98db, make power-report
   :header-rows: 1

   * - Supply
     - Voltage
     - Pads
     - Current at 1.25 times the peak workload
   * - VDD, VSS
     - 1.2 V (1.08 to 1.32 V over the corners)
     - five each, ``u_pad_vdd_*`` and ``u_pad_vss_*``
     - 50.8 mA per rail, at most 20.94 mA in one pad
   * - IOVDD, IOVSS
     - 3.3 V (3.0 to 3.6 V)
     - four each, one pair on every side
     - not analysed

The core draws 49.49 mW in the testbench's sustained workload, in which both
lanes track all ten channels with their loops and page reads running. The
current through each core supply pad, from the sign-off IR solution with a
source at every pad, is:

.. list-table:: Core supply pad currents, run full-18, commit 07f98db, make power-report
   :header-rows: 1

   * - Pad
     - Side
     - At the workload (mA)
     - At 1.25 times (mA)
   * - ``u_pad_vdd_west``, ``u_pad_vss_west``
     - west
     - 14.63, 13.82
     - 18.29, 17.27
   * - ``u_pad_vdd_north``, ``u_pad_vss_north``
     - north
     - 4.49, 3.09
     - 5.61, 3.86
   * - ``u_pad_vdd_east``, ``u_pad_vss_east``
     - east
     - 14.83, 16.75
     - 18.54, 20.94
   * - ``u_pad_vdd_south_0``, ``u_pad_vss_south_0``
     - south
     - 2.38, 1.96
     - 2.97, 2.45
   * - ``u_pad_vdd_south_1``, ``u_pad_vss_south_1``
     - south
     - 4.29, 5.01
     - 5.36, 6.26

The static drop on the die at 1.25 times the workload is 6.49 mV on VDD and
5.69 mV on VSS (0.54% and 0.47% of 1.2 V). Your package and board budget
starts at the bond pads, which the analysis holds at the ideal voltage. How
these figures are made is described in *Gouda-TRK power and supply*.

Clocks
------

.. list-table:: Clocks, insertion delays from run full-18, commit 07f98db, make views
   :header-rows: 1

   * - Clock
     - Pad
     - Frequency
     - Source on the board
     - Insertion delay to the registers, slow / typical / fast
   * - ``core_clk``
     - north, ``u_pad_core_clk``
     - 122.76 MHz (8.145 ns)
     - oscillator, three times the sample rate, asynchronous to the others
     - 2.29 to 4.01 / 1.74 to 2.85 / 1.40 to 2.15 ns
   * - ``smp_clk``
     - west, ``u_pad_smp_clk``
     - 40.92 MHz (24.437 ns)
     - RF front end, forwarded with the samples
     - 2.14 to 2.94 / 1.61 to 2.13 / 1.28 to 1.64 ns
   * - ``spi_sck``
     - east, ``u_pad_spi_sck``
     - up to 25 MHz (40 ns)
     - host, running only while ``spi_cs_n`` is low
     - 2.17 to 2.19 / 1.64 to 1.66 / 1.30 to 1.32 ns

The insertion delays run from the clock pin to the register clock pins and are
taken from the timing models (their clock tree path arcs). The constraints give
every clock a setup uncertainty of 3% of its period and a hold uncertainty of
50 ps, so jitter up to these values is covered. In scan shift
(``test_mode`` = 1) the core clock pad carries a 25 MHz shift clock to every
register, and ``smp_clk`` and ``spi_sck`` must be held low.

Timing at the pins
------------------

The constraints count every port delay at the pins, from the edge of the port's
clock at its own pin. The board must give the chip the delays below, and the
chip's own requirements from its timing models are listed beside them (mode
func, setup and hold are the larger of the rising and falling data edge, and
output delays are at a 5 pF load).

.. list-table:: Board budget
   :header-rows: 1

   * - Ports
     - Clock edge
     - Budget the board must meet
   * - ``smp_l1_i``, ``smp_l1_q``, ``smp_l2_i``, ``smp_l2_q``
     - rising ``smp_clk``
     - valid at most 9 ns after the edge, held until the next edge
   * - ``spi_mosi``, ``spi_cs_n``
     - falling ``spi_sck``
     - valid at most 16 ns after the edge, held until the next falling edge
   * - ``spi_miso``
     - rising ``spi_sck``
     - the host needs it 16 ns before the next rising edge
   * - ``rst_n``
     - none
     - asynchronous; see Reset sequence
   * - ``irq``, ``tmark``
     - none
     - asynchronous levels; ``tmark`` is one ``smp_clk`` period wide
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - rising ``core_clk`` (shift clock)
     - 16 ns (40% of the 40 ns shift period), mode shift only
   * - ``test_mode``
     - none
     - static, tied low in use

.. list-table:: Chip requirements from the timing models, run full-18, commit 07f98db, make views
   :header-rows: 1

   * - Ports
     - Arc
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - sample inputs, worst bit
     - setup to rising ``smp_clk``
     - 3.750
     - 2.462
     - 1.764
   * - sample inputs, worst bit
     - hold after rising ``smp_clk``
     - -1.278
     - -0.747
     - -0.453
   * - ``spi_mosi``
     - setup / hold at rising ``spi_sck``
     - 1.142 / 0.281
     - 0.982 / 0.199
     - 0.859 / 0.137
   * - ``spi_cs_n``
     - setup / hold at rising ``spi_sck``
     - 1.397 / -1.043
     - 1.129 / -0.905
     - 0.948 / -0.805
   * - ``spi_miso``
     - delay from rising ``spi_sck``
     - 5.059
     - 3.065
     - 2.114
   * - ``irq``
     - delay from rising ``core_clk``
     - 6.402
     - 3.926
     - 2.719
   * - ``tmark``
     - delay from rising ``smp_clk``
     - 5.958
     - 3.629
     - 2.498

A sample bit therefore has 24.437 - 9 = 15.4 ns to meet a setup time of at
most 3.75 ns, and needs no hold time. At 25 MHz ``spi_mosi`` arrives 4 ns
before the rising edge that captures it, against 1.14 ns of setup at the slow
corner. ``spi_miso`` is valid 5.06 ns after the rising edge at most, so 18.9 ns
remain before the host's 16 ns. Sign-off checks these budgets in mode func at
every corner with the clock uncertainty and 5% on-chip variation added, and
they are met.

Board loads and input edges
---------------------------

The constraints assume the board environment below. Your board must not be
slower than this.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - load on every output pad
     - 5 pF
   * - transition of every input at its pad
     - 1.0 ns
   * - on-chip variation
     - cells and wires 5% slower (late) and 5% faster (early)

The output pads' Liberty views limit their load to 0.7 to 2.6 pF, below the
5 pF board load, while their delay tables reach 10 to 30 pF. Sign-off therefore
times the outputs within the tables and does not judge their slew. Keep the
trace and receiver load of each output at or below 5 pF.

Reset sequence
--------------

``rst_n`` is active low and asserts asynchronously in every domain. It is
released through a two-flop synchronizer in the core and sample domains, so
each domain leaves reset on the second rising edge of its clock after
``rst_n`` rises. The SPI domain takes ``rst_n`` directly, because ``spi_sck``
runs only during a transfer.

Bring the chip up in this order:

#. Apply VDD and IOVDD, and start ``core_clk`` and ``smp_clk``.
#. Hold ``rst_n`` low, with ``spi_cs_n`` high and ``spi_sck`` idle, until the
   supplies are stable and both clocks run. The assertion needs no clock, but
   the release does.
#. Release ``rst_n``. The first SPI transfer that starts after that is served
   normally.
#. Write ``EPOCH_LEN``, the rates and the channel contexts, then set
   ``CAPTURE_EN`` and ``TRK_EN`` in ``CTRL``.

Two resets act on one domain alone and are requested through ``CTRL`` over
SPI. ``spi_cs_n`` high clears the SPI transfer state.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``rst_n`` low
     - resets all three domains and every register
   * - ``SMP_RESET``
     - resets the sample packer and capture enable, and sets ``DISCONT``; the
       write pointer and epoch counter keep counting
   * - ``TRK_RESET``
     - at the next slot boundary, resets the scheduler, lanes, loop filter,
       pages and BIST, and clears every channel enable; registers and SPI stay
   * - ``spi_cs_n`` high
     - clears the SPI bit counter and transfer state

When each port accepts its next transfer after a reset is given in *Gouda-TRK
interface*, section Resets.

Keep-out for the temperature sensor
-----------------------------------

The northeast corner of the core is reserved for the next revision's
temperature sensor. The facts below are read from the signed database by
``make integration-tables``.

.. include:: integration_keepout.inc

The TopMetal1 straps (vertical) and TopMetal2 straps (horizontal) of both
rails, 2.2 um wide at a 75.6 um pitch, cross the whole keep-out, so a sensor
can take VDD and VSS from the top metals anywhere in it. The Metal1 cell rails
end at its west edge, and one VDD rail runs along its south edge inside the
1 um margin. The four short Metal5 pieces of VDD belong to the via stacks that join
that rail to the TopMetal1 straps. The core ring on TopMetal1 and TopMetal2 passes 5 um
outside its north and east edges. The routing obstructions leave a 1 um strip
inside the west and south edges open on Metal1 to Metal5. The table lists
supply shapes only, so it does not show whether a signal or clock wire lies
over the keep-out.

Hand-off views
--------------

``make views`` writes the views of the database that ``make signoff`` signs into
``build/views/``, and ``make signoff`` runs it after the command's verdict. The
views are not kept in the repository. To build them from another run's build
folder, name its database and its sign-off output folder::

    make views SIGNED=<build>/flow/results/ihp-sg13g2/gouda_trk/eco \
      VIEWS_SIGNOFF=<build>/signoff/gouda_trk_eco

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - ``gouda_trk.gds``
     - the finished GDS with seal ring and fill, as signed
     - copy of the signed GDS
   * - ``gouda_trk.lef``
     - abstract: outline, 31 signal pins and the four supply pins on their bond
       pads, obstructions over every metal layer
     - OpenROAD ``write_abstract_lef -bloat_occupied_layers``
   * - ``gouda_trk_func_slow_1p08V_125C.lib`` and the ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C`` models
     - timing models of mode func at the three corners
     - OpenSTA ``write_timing_model`` on the netlist, the corner's SPEF and
       the mode's SDC
   * - ``gouda_trk.v``
     - the final netlist, without fill, decaps, pad ring fillers and bond pads
     - OpenROAD ``write_verilog`` of the signed database
   * - ``gouda_trk_<corner>.spef``
     - parasitics of each corner from sign-off's own extraction
     - copy from the sign-off run's output folder
   * - ``constraints/gouda_trk_func.sdc``, ``_func_common.sdc``, ``_shift.sdc``, ``_ports.sdc``
     - the constraints of modes func and shift, as signed, the part of mode
       func that the flow's own SDC shares, and the board environment that both
       modes read
     - copy
   * - ``gouda_trk_func_pins.txt``
     - setup, hold and output delay at every pin and corner, from the models
     - ``scripts/views/model_summary.py``

The SPEF files are taken only from a sign-off run whose recorded input hashes
match the database, the GDS and the func and shift SDC being viewed, and the
target fails otherwise. The
command extracts with OpenRCX and the kit's ``IHP_rcx_patterns.rules`` and
writes the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast
one. The netlist keeps the 349 antenna diodes, which the flow's own netlist
leaves out, because the SPEF names their pins. Every loaded net is annotated
when the views are read back. The SDC files source
``constraints/gouda_trk_func_common.sdc`` and ``constraints/gouda_trk_ports.sdc``
by those relative paths, so read them from the views folder.

Each view is read back by its consumer, and the target fails on any error or
missing view:

* OpenSTA links the netlist, reads each SPEF and the func SDC, and writes the
  models from them (the worst setup slack on ``core_clk`` at the slow corner
  comes out at +0.11 ns, as in sign-off).
* OpenROAD reads the technology LEF, the abstract and the three models, checks
  that the netlist's ports, the abstract's pins and each model's pins agree in
  name and direction, and links a board wrapper around the chip.
* KLayout reads the GDS and checks its single top cell ``gouda_trk``, the seal
  ring, the fill layers and that it covers the die.

On run full-18's database the target passed in a few minutes on two
threads: 31 signal pins in the abstract, the netlist and each model, 44 timing
arcs in each model, 57 layers in the GDS. Note that the abstract's obstructions also cover
the bond pads on TopMetal2, since the chip is placed whole and nothing routes
over it. No model is written for mode shift.

Known limitations
-----------------

* The chip has 10 channels in two lanes, not 15 in three. The lane count was
  chosen by cell count (*Trial synthesis and lane count*).
* The design is not signed off. Run full-18 gives ``SIGNOFF OPEN``: 27 items
  pass and the routing item ``gouda_trk:routing:top_layer`` fails. That item is
  a 'tool:' row in the pending list: the command reads the 31 signal ports on
  the bond pads in TopMetal2 as nets routed above Metal5. No signal or clock
  wire lies above Metal5, and ``make layer-check`` shows it.
* ``trunk_width``: the clock trunks are at double width except for 307
  Metal2 stubs of at most 3.780 um, where the double-width rule meets a cell
  pin and the flow's widening step found no room (``make trunk-check`` fails
  on them).
* Seven mutants survive the testbench and stand in the pending list: the test
  input of lane 1's clock gate, the core reset synchronizer's test bypass, the
  reset of ``valid_products``, bit 0 of the slot count, ``loop_busy``, lane 0's
  channel register and the full latch record. Each changes nothing at the pins
  in the documented uses.
* The IR drop and current figures exclude the package, bond wires and the pad
  ring's own supplies, and rest on zero-delay activity (no glitch power).
