Gouda-TRK power and supply
==========================

The core runs from one 1.2 V supply, VDD and VSS, brought in through five VDD
and five VSS pads: one pair in the middle of each side and a second pair on the
south side. A 10 um ring on TopMetal1 and TopMetal2 joins the pads, straps of
2.2 um at a 75.6 um pitch cross the core on both top metals, and via stacks
take the current down to the Metal1 cell rails. The pad ring's own supply,
IOVDD and IOVSS, feeds only the pad cells.

Every figure below is from run full-18 (``make signoff`` at commit
``07f98db``, sign-off 1.6d, the timing ECO's database) and was collected by
``make power-report POWER_RUN=full-18`` at the same commit on that run's
database. That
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
corner's extracted parasitics, and annotates 100% of 220,290 pins. The activity
comes from a simulation without cell delays, so glitch power is left out.

.. list-table:: Workload power, run full-18, commit 07f98db, make power-report
   :header-rows: 1

   * - Part
     - Power (mW)
     - Share
   * - total
     - 49.49
     - 100%
   * - internal
     - 38.149
     - 77.1%
   * - switching
     - 11.324
     - 22.9%
   * - leakage
     - 0.016
     - 0.0%
   * - clock network
     - 28.027
     - 56.6%
   * - sequential cells
     - 16.889
     - 34.1%
   * - combinational cells
     - 2.898
     - 5.9%
   * - SRAMs
     - 0.940
     - 1.9%
   * - pad cells
     - 0.735
     - 1.5%

The first three rows split the total by kind and the last five by group, as
the command gives them. At 1.25 times the workload the chip draws 61.86 mW.
The clock network takes more than half of the power. Its trees reach about
6,000 registers and the six SRAMs at 122.76 MHz.

Static IR drop
--------------

The command's IR item solves each core rail on its own with OpenROAD
``analyze_power_grid``. It loads every instance with its workload power, leaves
out the pad cells' own current, and holds the five bond pads of the rail on
TopMetal2 at the ideal supply voltage. The solved power is therefore 48.80 mW
against the 49.49 mW total.

The solution is a linear resistor network driven by constant currents, each
instance's power divided by 1.2 V. Every current and every drop therefore
scales with the power, and the drop at 1.25 times the workload is 1.25 times
the command's figure. The project runs no IR analysis of its own.

.. list-table:: Static IR drop, run full-18, commit 07f98db, make power-report
   :header-rows: 1

   * - Rail
     - Worst drop at the workload
     - Average
     - Worst drop at 1.25 times
     - Limit at 1.25 times
   * - VDD
     - 5.19 mV (0.433%)
     - 3.84 mV
     - 6.49 mV (0.541%)
     - 2% (24 mV)
   * - VSS
     - 4.55 mV (0.379%)
     - 2.96 mV
     - 5.69 mV (0.474%)
     - 2% (24 mV)

The worst VDD node is at the core_clk tree buffer
``clkbuf_7_38_0_core_clk_pad_regs`` at (1421.52, 677.13) um and the worst VSS
node at ``clkbuf_7_24_0_core_clk_pad_regs`` at (1095.60, 635.43) um. The command holds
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

.. list-table:: Worst current density at 1.25 times the workload, run full-18, commit 07f98db, make power-report
   :header-rows: 1

   * - Layer
     - 60% of the LEF limit
     - VDD worst
     - VDD share of the limit
     - VSS worst
     - VSS share of the limit
   * - Metal1
     - 0.600 mA/um
     - 0.5213 mA/um
     - 86.9%
     - 0.4179 mA/um
     - 69.6%
   * - Metal2
     - 1.200 mA/um
     - 0.0771 mA/um
     - 6.4%
     - 0.0619 mA/um
     - 5.2%
   * - Metal3
     - 1.200 mA/um
     - 0.0248 mA/um
     - 2.1%
     - 0.0199 mA/um
     - 1.7%
   * - Metal4
     - 1.200 mA/um
     - 0.0067 mA/um
     - 0.6%
     - 0.0054 mA/um
     - 0.4%
   * - Metal5
     - 1.200 mA/um
     - 0.0753 mA/um
     - 6.3%
     - 0.1092 mA/um
     - 9.1%
   * - TopMetal1
     - 9.000 mA/um
     - 0.8219 mA/um
     - 9.1%
     - 0.6556 mA/um
     - 7.3%
   * - TopMetal2
     - 9.600 mA/um
     - 0.6057 mA/um
     - 6.3%
     - 0.6562 mA/um
     - 6.8%
   * - Via1
     - 0.240 mA per cut
     - 0.0148 mA
     - 6.2%
     - 0.0136 mA
     - 5.7%
   * - Via2
     - 0.240 mA per cut
     - 0.0148 mA
     - 6.2%
     - 0.0136 mA
     - 5.7%
   * - Via3
     - 0.240 mA per cut
     - 0.0148 mA
     - 6.2%
     - 0.0136 mA
     - 5.7%
   * - Via4
     - 0.240 mA per cut
     - 0.0148 mA
     - 6.2%
     - 0.0136 mA
     - 5.7%
   * - TopVia1
     - 0.840 mA per cut
     - 0.1977 mA
     - 23.5%
     - 0.1819 mA
     - 21.7%
   * - TopVia2
     - 6.000 mA per cut
     - 0.3847 mA
     - 6.4%
     - 0.3281 mA
     - 5.5%

Every layer holds its limit. The worst is a 0.44 um VDD Metal1 rail at
(1847.96, 1228.50) um, on the east edge of the core where the rails meet the
ring, at 86.9% of the derated limit, with 13.1% left. The vias at the top of
the stacks come next at 23.5%. The rails' current at the east edge moves with
the placement of the cells beside it: the worst Metal1 rail read 81.2% in run
full-11 and 95.1% in run full-15.

Current per pad
---------------

The command's IR solution has one voltage source at the bond pad of each core
supply pad. The current check sums, for each source, the currents of the
resistors that leave it, so each pad's current comes from the same solution as
the drop above. As a check, the five pads of each rail carry 50.77 mA (VDD) and
50.78 mA (VSS) at 1.25 times, against 50.83 mA for 1.25 times the solved
48.80 mW at 1.2 V. ``power_report.py`` fails when the two differ by more than
2%.

.. list-table:: Current through each core supply pad, run full-18, commit 07f98db, make power-report
   :header-rows: 1

   * - Pad
     - Side
     - At the workload (mA)
     - At 1.25 times (mA)
   * - ``u_pad_vdd_west``
     - west
     - 14.63
     - 18.29
   * - ``u_pad_vdd_north``
     - north
     - 4.49
     - 5.61
   * - ``u_pad_vdd_east``
     - east
     - 14.83
     - 18.54
   * - ``u_pad_vdd_south_0``
     - south
     - 2.38
     - 2.97
   * - ``u_pad_vdd_south_1``
     - south
     - 4.29
     - 5.36
   * - VDD, all five
     -
     - 40.62
     - 50.77
   * - ``u_pad_vss_west``
     - west
     - 13.82
     - 17.27
   * - ``u_pad_vss_north``
     - north
     - 3.09
     - 3.86
   * - ``u_pad_vss_east``
     - east
     - 16.75
     - 20.94
   * - ``u_pad_vss_south_0``
     - south
     - 1.96
     - 2.45
   * - ``u_pad_vss_south_1``
     - south
     - 5.01
     - 6.26
   * - VSS, all five
     -
     - 40.62
     - 50.78

The pads in the middle of the west and east sides carry most of the current,
and the south pads, which face the band of SRAMs, carry the least. The largest pad current, 20.94 mA in ``u_pad_vss_east`` at 1.25
times, is the one to compare with the package's limit per pin.

IOVDD and IOVSS are not analysed. The command leaves them out, because they
feed no logic cell or SRAM.

Refreshing the figures
----------------------

After ``make signoff``, run::

    make power-report POWER_RUN=<run name>

It reads the variant that ``make signoff`` signs and that run's output folder.
For run full-18 it ran in the run's own clone and build folder after ``make
signoff``.

The target fails when the current check fails, when an item of the report is
missing from the command's output, or when the pad currents do not add up to
the solved power. Not run: a dynamic (vectorless or vector-based) drop, the
package and bond-wire resistance, and an IR analysis of IOVDD and IOVSS.
