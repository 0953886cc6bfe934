First clock tree
================

The placed database of run place-rebuffer (commit ``b206963``) went through
the flow's clock-tree stage: trees for ``core_clk``, ``smp_clk`` and
``spi_sck`` within the fanout limit of 8, the SDC read again with the tree
built, then setup and hold repair at both corners and legalization into the
lane regions. This is a trial towards the full pass, run with six threads
outside CI. The report read::

   wns max -0.83
   tns max -10.78
   wns min 0.00

.. list-table::
   :header-rows: 1

   * - Group
     - Worst slack (ns)
     - Endpoint
   * - asynchronous
     - -0.83
     - ``u_core/u_spi/bit_count[*]/RESET_B``, recovery from ``spi_cs_n``
   * - ``spi_sck``
     - -0.68
     - ``u_core/u_spi/req_wdata[0]`` and ``shift_in[0]`` from ``spi_mosi``
   * - ``core_clk``
     - -0.25
     - carrier NCO quadrant registers, then the window close (-0.14)
   * - ``smp_clk``
     - +12.06
     -

Hold at the fast corner was repaired to 0.00 ns with 211 buffers.

The SPI port paths now bind. The input delay counts from the mean arrival of
the falling edge of ``spi_sck`` at the registers, and the input pad passes a
falling edge in 1.44 ns but a rising one in 0.21 ns. So the capturing rising
edge arrives only 18.6 ns after the launching falling edge at the registers,
and 16 ns of that belongs to the host. What is left (2.6 ns) must hold the
``spi_cs_n`` or ``spi_mosi`` pad (1.47 ns), 1.2 ns of setup uncertainty and
the recovery or setup time. No placement meets that. The next step is to
settle this budget in the constraints and the specification, where the
uncertainty on an edge-to-edge half period and the pad's rise and fall
asymmetry are accounted for, before the clock tree is tuned.

The core clock's setup skew reads 1.82 ns in ``report_clock_skew``, between the
loop filter's page-write registers and the page SRAM's clock pin. The SRAM
clock pins sit 1.6 ns earlier than the registers that feed them.

Not checked here: routing, extracted parasitics and sign-off timing.
