Gouda-TRK power and supply
==========================

The core runs from one 1.2 V supply, VDD and VSS, brought in through five VDD
and five VSS pads: one pair in the middle of each side and a second pair on the
south side. A 10 um ring on TopMetal1 and TopMetal2 joins the pads, straps of
2.2 um at a 75.6 um pitch cross the core on both top metals, and via stacks
take the current down to the Metal1 cell rails. The pad ring's own supply,
IOVDD and IOVSS, feeds only the pad cells.

Every figure below is from run full-11 (``make signoff`` at commit
``487d0d4``, sign-off 1.6d, the timing ECO's database) and was collected by
``make power-report``. That target reads the command's power and IR output,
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
corner's extracted parasitics, and annotates 100% of 214,341 pins. The activity
comes from a simulation without cell delays, so glitch power is left out.

.. list-table:: Workload power, run full-11, commit 487d0d4, make power-report
   :header-rows: 1

   * - Part
     - Power (mW)
     - Share
   * - total
     - 51.57
     - 100%
   * - internal
     - 40.215
     - 78.0%
   * - switching
     - 11.340
     - 22.0%
   * - leakage
     - 0.015
     - 0.0%
   * - clock network
     - 29.303
     - 56.8%
   * - sequential cells
     - 18.064
     - 35.0%
   * - combinational cells
     - 2.755
     - 5.3%
   * - SRAMs
     - 0.939
     - 1.8%
   * - pad cells
     - 0.510
     - 1.0%

The first three rows split the total by kind and the last five by group, as
the command gives them. At 1.25 times the workload the chip draws 64.46 mW.
The clock network takes more than half of the power. Its trees reach about
6,000 registers and the six SRAMs at 122.76 MHz.

Static IR drop
--------------

The command's IR item solves each core rail on its own with OpenROAD
``analyze_power_grid``. It loads every instance with its workload power, leaves
out the pad cells' own current, and holds the five bond pads of the rail on
TopMetal2 at the ideal supply voltage. The solved power is therefore 51.10 mW
against the 51.57 mW total.

The solution is a linear resistor network driven by constant currents, each
instance's power divided by 1.2 V. Every current and every drop therefore
scales with the power, and the drop at 1.25 times the workload is 1.25 times
the command's figure. The project runs no IR analysis of its own.

.. list-table:: Static IR drop, run full-11, commit 487d0d4, make power-report
   :header-rows: 1

   * - Rail
     - Worst drop at the workload
     - Average
     - Worst drop at 1.25 times
     - Limit at 1.25 times
   * - VDD
     - 5.33 mV (0.444%)
     - 4.09 mV
     - 6.66 mV (0.555%)
     - 2% (24 mV)
   * - VSS
     - 4.84 mV (0.403%)
     - 3.17 mV
     - 6.05 mV (0.504%)
     - 2% (24 mV)

The worst VDD node is at the core_clk tree buffer
``clkbuf_7_25_0_core_clk_pad_regs`` at (1128.24, 677.13) um and the worst VSS
node at ``clkbuf_7_24_0_core_clk_pad_regs`` at (1095.60, 680.01) um. The command holds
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

.. list-table:: Worst current density at 1.25 times the workload, run full-11, commit 487d0d4, make power-report
   :header-rows: 1

   * - Layer
     - 60% of the LEF limit
     - VDD worst
     - VDD share of the limit
     - VSS worst
     - VSS share of the limit
   * - Metal1
     - 0.600 mA/um
     - 0.4875 mA/um
     - 81.2%
     - 0.4088 mA/um
     - 68.1%
   * - Metal2
     - 1.200 mA/um
     - 0.0722 mA/um
     - 6.0%
     - 0.0587 mA/um
     - 4.9%
   * - Metal3
     - 1.200 mA/um
     - 0.0232 mA/um
     - 1.9%
     - 0.0189 mA/um
     - 1.6%
   * - Metal4
     - 1.200 mA/um
     - 0.0063 mA/um
     - 0.5%
     - 0.0051 mA/um
     - 0.4%
   * - Metal5
     - 1.200 mA/um
     - 0.0764 mA/um
     - 6.4%
     - 0.1171 mA/um
     - 9.8%
   * - TopMetal1
     - 9.000 mA/um
     - 0.8297 mA/um
     - 9.2%
     - 0.6678 mA/um
     - 7.4%
   * - TopMetal2
     - 9.600 mA/um
     - 0.6483 mA/um
     - 6.8%
     - 0.7131 mA/um
     - 7.4%
   * - Via1
     - 0.240 mA per cut
     - 0.0142 mA
     - 5.9%
     - 0.0177 mA
     - 7.4%
   * - Via2
     - 0.240 mA per cut
     - 0.0142 mA
     - 5.9%
     - 0.0177 mA
     - 7.4%
   * - Via3
     - 0.240 mA per cut
     - 0.0142 mA
     - 5.9%
     - 0.0177 mA
     - 7.4%
   * - Via4
     - 0.240 mA per cut
     - 0.0142 mA
     - 5.9%
     - 0.0177 mA
     - 7.4%
   * - TopVia1
     - 0.840 mA per cut
     - 0.2023 mA
     - 24.1%
     - 0.1949 mA
     - 23.2%
   * - TopVia2
     - 6.000 mA per cut
     - 0.4051 mA
     - 6.8%
     - 0.3553 mA
     - 5.9%

Every layer holds its limit. The worst is a 0.44 um VDD Metal1 rail at
(1853.21, 1273.86) um, on the east edge of the core where the rails meet the
ring, at 81.2% of the derated limit. The vias at the top of the stacks come
next at 24.1%.

Current per pad
---------------

The command's IR solution has one voltage source at the bond pad of each core
supply pad. The current check sums, for each source, the currents of the
resistors that leave it, so each pad's current comes from the same solution as
the drop above. As a check, the five pads of each rail carry 53.18 mA (VDD) and
53.19 mA (VSS) at 1.25 times, against 53.23 mA for 1.25 times the solved
51.10 mW at 1.2 V. ``power_report.py`` fails when the two differ by more than
2%.

.. list-table:: Current through each core supply pad, run full-11, commit 487d0d4, make power-report
   :header-rows: 1

   * - Pad
     - Side
     - At the workload (mA)
     - At 1.25 times (mA)
   * - ``u_pad_vdd_west``
     - west
     - 15.91
     - 19.89
   * - ``u_pad_vdd_north``
     - north
     - 4.75
     - 5.94
   * - ``u_pad_vdd_east``
     - east
     - 15.02
     - 18.77
   * - ``u_pad_vdd_south_0``
     - south
     - 2.50
     - 3.13
   * - ``u_pad_vdd_south_1``
     - south
     - 4.36
     - 5.45
   * - VDD, all five
     -
     - 42.54
     - 53.18
   * - ``u_pad_vss_west``
     - west
     - 15.05
     - 18.81
   * - ``u_pad_vss_north``
     - north
     - 3.26
     - 4.08
   * - ``u_pad_vss_east``
     - east
     - 17.08
     - 21.35
   * - ``u_pad_vss_south_0``
     - south
     - 2.06
     - 2.57
   * - ``u_pad_vss_south_1``
     - south
     - 5.10
     - 6.38
   * - VSS, all five
     -
     - 42.55
     - 53.19

The pads in the middle of the west and east sides carry most of the current,
and the south pads, which face the band of SRAMs, carry the least. The largest pad current, 21.35 mA in ``u_pad_vss_east`` at 1.25
times, is the one to compare with the package's limit per pin.

IOVDD and IOVSS are not analysed. The command leaves them out, because they
feed no logic cell or SRAM.

Refreshing the figures
----------------------

After ``make signoff``, run::

    make power-report POWER_RUN=<run name>

It reads the variant that ``make signoff`` signs and that run's output folder.
For run full-11 the database and output folder were taken from its build
folder::

    make power-report SIGNED=<full-11 build>/flow/results/ihp-sg13g2/gouda_trk/eco \
      POWER_SIGNOFF=<full-11 build>/signoff/gouda_trk_eco POWER_RUN=full-11 POWER_COMMIT=487d0d4

The target fails when the current check fails, when an item of the report is
missing from the command's output, or when the pad currents do not add up to
the solved power. Not run: a dynamic (vectorless or vector-based) drop, the
package and bond-wire resistance, and an IR analysis of IOVDD and IOVSS.
