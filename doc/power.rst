Gouda-TRK power and supply
==========================

The core runs from one 1.2 V supply, VDD and VSS, brought in through five VDD
and five VSS pads: one pair in the middle of each side and a second pair on the
south side. A 10 um ring on TopMetal1 and TopMetal2 joins the pads, straps of
2.2 um at a 75.6 um pitch cross the core on both top metals, and via stacks
take the current down to the Metal1 cell rails. The pad ring's own supply,
IOVDD and IOVSS, feeds only the pad cells.

Every figure below is from run full-15 (``make signoff`` at commit
``b4dff91``, sign-off 1.6d, the timing ECO's database) and was collected by
``make power-report`` at commit ``9c8b543`` on that run's database. That
target reads the command's power and IR output,
runs the project's current-density check (``scripts/layout/em_check.tcl``, the
script of ``make em-check``) on the command's own IR solution, and writes
``build/power/power_report.txt`` with ``scripts/power/power_report.py``. The
tables are filled from that report, line for line.

Peak workload
-------------

The peak workload is the testbench's sustained workload run (``scenario=workload``
of the chip testbench), which the command simulates on the final netlist to get
the activity for power. Both lanes track all ten channels on noise-like sample
lines, the loops close every epoch with L1 aiding from the host, and the host
reads a whole page after the last epoch. The run lasts 986.2 us of simulated
time with the clocks at their sign-off periods and measures
``lane_samples_per_cycle`` at 1.7534.

The command's power item computes the power of every instance from that
activity at the typical corner (``typ_1p20V_25C``) in mode func, with the
corner's extracted parasitics, and annotates 100% of 213,947 pins. The activity
comes from a simulation without cell delays, so glitch power is left out.

.. list-table:: Workload power, run full-15, commit b4dff91, make power-report
   :header-rows: 1

   * - Part
     - Power (mW)
     - Share
   * - total
     - 50.61
     - 100%
   * - internal
     - 39.266
     - 77.6%
   * - switching
     - 11.334
     - 22.4%
   * - leakage
     - 0.015
     - 0.0%
   * - clock network
     - 28.520
     - 56.3%
   * - sequential cells
     - 17.894
     - 35.4%
   * - combinational cells
     - 2.734
     - 5.4%
   * - SRAMs
     - 0.939
     - 1.9%
   * - pad cells
     - 0.526
     - 1.0%

The first three rows split the total by kind and the last five by group, as
the command gives them. At 1.25 times the workload the chip draws 63.27 mW.
The clock network takes more than half of the power. Its trees reach about
6,000 registers and the six SRAMs at 122.76 MHz.

Static IR drop
--------------

The command's IR item solves each core rail on its own with OpenROAD
``analyze_power_grid``. It loads every instance with its workload power, leaves
out the pad cells' own current, and holds the five bond pads of the rail on
TopMetal2 at the ideal supply voltage. The solved power is therefore 50.10 mW
against the 50.61 mW total.

The solution is a linear resistor network driven by constant currents, each
instance's power divided by 1.2 V. Every current and every drop therefore
scales with the power, and the drop at 1.25 times the workload is 1.25 times
the command's figure. The project runs no IR analysis of its own.

.. list-table:: Static IR drop, run full-15, commit b4dff91, make power-report
   :header-rows: 1

   * - Rail
     - Worst drop at the workload
     - Average
     - Worst drop at 1.25 times
     - Limit at 1.25 times
   * - VDD
     - 5.29 mV (0.441%)
     - 4.01 mV
     - 6.61 mV (0.551%)
     - 2% (24 mV)
   * - VSS
     - 4.40 mV (0.367%)
     - 3.11 mV
     - 5.50 mV (0.458%)
     - 2% (24 mV)

The worst VDD node is at the core_clk tree buffer
``clkbuf_7_54_0_core_clk_pad_regs`` at (1150.32, 1047.57) um and the worst VSS
node at ``clkbuf_7_7_0_core_clk_pad_regs`` at (1109.04, 619.53) um. The command holds
the drop at the workload to 1.6%, which is the 2% limit at 1.25 times the
power. The chip is one level, so no share of the limit goes to a lower level.
Note that the drop in the package and the bond wires is not included, because
the bond pads are the ideal sources.

Current density
---------------

``scripts/layout/em_check.tcl`` reads the current of every resistor in the
command's solution (``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` in its
output folder), multiplies it by 1.25 and finds the supply wire or via that
carries it. A wire's current is divided by its width and a via's by its number
of cuts. Each is compared with 60% of the ``DCCURRENTDENSITY AVERAGE`` of its
layer in the kit's technology LEF, which is the derating for 125 C junction over
fifteen years. Resistors inside standard cells, pad cells, SRAMs and bond pads
belong to the cells' own metal and are not judged.

.. list-table:: Worst current density at 1.25 times the workload, run full-15, commit b4dff91, make power-report
   :header-rows: 1

   * - Layer
     - 60% of the LEF limit
     - VDD worst
     - VDD share of the limit
     - VSS worst
     - VSS share of the limit
   * - Metal1
     - 0.600 mA/um
     - 0.5705 mA/um
     - 95.1%
     - 0.4023 mA/um
     - 67.0%
   * - Metal2
     - 1.200 mA/um
     - 0.0844 mA/um
     - 7.0%
     - 0.0595 mA/um
     - 5.0%
   * - Metal3
     - 1.200 mA/um
     - 0.0271 mA/um
     - 2.3%
     - 0.0191 mA/um
     - 1.6%
   * - Metal4
     - 1.200 mA/um
     - 0.0073 mA/um
     - 0.6%
     - 0.0052 mA/um
     - 0.4%
   * - Metal5
     - 1.200 mA/um
     - 0.0762 mA/um
     - 6.4%
     - 0.1165 mA/um
     - 9.7%
   * - TopMetal1
     - 9.000 mA/um
     - 0.8129 mA/um
     - 9.0%
     - 0.6533 mA/um
     - 7.3%
   * - TopMetal2
     - 9.600 mA/um
     - 0.6409 mA/um
     - 6.7%
     - 0.7034 mA/um
     - 7.3%
   * - Via1
     - 0.240 mA per cut
     - 0.0141 mA
     - 5.9%
     - 0.0128 mA
     - 5.3%
   * - Via2
     - 0.240 mA per cut
     - 0.0141 mA
     - 5.9%
     - 0.0128 mA
     - 5.3%
   * - Via3
     - 0.240 mA per cut
     - 0.0141 mA
     - 5.9%
     - 0.0128 mA
     - 5.3%
   * - Via4
     - 0.240 mA per cut
     - 0.0141 mA
     - 5.9%
     - 0.0128 mA
     - 5.3%
   * - TopVia1
     - 0.840 mA per cut
     - 0.2056 mA
     - 24.5%
     - 0.1939 mA
     - 23.1%
   * - TopVia2
     - 6.000 mA per cut
     - 0.4055 mA
     - 6.8%
     - 0.3443 mA
     - 5.7%

Every layer holds its limit. The worst is a 0.44 um VDD Metal1 rail at
(1853.72, 1145.34) um, on the east edge of the core where the rails meet the
ring, at 95.1% of the derated limit, with 4.9% left. The vias at the top of
the stacks come next at 24.5%. The margin on that rail is small: in run
full-11 the worst Metal1 rail read 81.2%, and the rails' current at the east
edge moves with the placement of the cells beside it.

Current per pad
---------------

The command's IR solution has one voltage source at the bond pad of each core
supply pad. The current check sums, for each source, the currents of the
resistors that leave it, so each pad's current comes from the same solution as
the drop above. As a check, the five pads of each rail carry 52.17 mA (VDD) and
52.17 mA (VSS) at 1.25 times, against 52.19 mA for 1.25 times the solved
50.10 mW at 1.2 V. ``power_report.py`` fails when the two differ by more than
2%.

.. list-table:: Current through each core supply pad, run full-15, commit b4dff91, make power-report
   :header-rows: 1

   * - Pad
     - Side
     - At the workload (mA)
     - At 1.25 times (mA)
   * - ``u_pad_vdd_west``
     - west
     - 15.70
     - 19.63
   * - ``u_pad_vdd_north``
     - north
     - 4.58
     - 5.72
   * - ``u_pad_vdd_east``
     - east
     - 14.66
     - 18.32
   * - ``u_pad_vdd_south_0``
     - south
     - 2.51
     - 3.14
   * - ``u_pad_vdd_south_1``
     - south
     - 4.29
     - 5.36
   * - VDD, all five
     -
     - 41.74
     - 52.17
   * - ``u_pad_vss_west``
     - west
     - 14.82
     - 18.52
   * - ``u_pad_vss_north``
     - north
     - 3.13
     - 3.91
   * - ``u_pad_vss_east``
     - east
     - 16.70
     - 20.88
   * - ``u_pad_vss_south_0``
     - south
     - 2.07
     - 2.59
   * - ``u_pad_vss_south_1``
     - south
     - 5.02
     - 6.27
   * - VSS, all five
     -
     - 41.74
     - 52.17

The pads in the middle of the west and east sides carry most of the current,
and the south pads, which face the band of SRAMs, carry the least. The largest pad current, 20.88 mA in ``u_pad_vss_east`` at 1.25
times, is the one to compare with the package's limit per pin.

IOVDD and IOVSS are not analysed. The command leaves them out, because they
feed no logic cell or SRAM.

Refreshing the figures
----------------------

After ``make signoff``, run::

    make power-report POWER_RUN=<run name>

It reads the variant that ``make signoff`` signs and that run's output folder.
For run full-15 the database and output folder were taken from its build
folder::

    make power-report SIGNED=<full-15 build>/flow/results/ihp-sg13g2/gouda_trk/eco \
      POWER_SIGNOFF=<full-15 build>/signoff/gouda_trk_eco POWER_RUN=full-15 POWER_COMMIT=b4dff91

The target fails when the current check fails, when an item of the report is
missing from the command's output, or when the pad currents do not add up to
the solved power. Not run: a dynamic (vectorless or vector-based) drop, the
package and bond-wire resistance, and an IR analysis of IOVDD and IOVSS.
