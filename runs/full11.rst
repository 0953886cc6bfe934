Run full-11: make signoff from a clean checkout on a new machine
================================================================

Run full-11 is one invocation of ``make signoff NUM_CORES=12 SIGNOFF_CORES=12
GDS_THREADS=12`` at commit ``487d0d4`` in a fresh clone with an empty build
folder, on a machine that replaced the one of run full-10, started on
2026-12-23 at 11:49 and ended at 14:46 (2 h 57 min; run full-12 and a CI run
shared the machine for part of it). The flow is that of run full-10; the one
change since is the pending list, whose two slew rows were removed. It is the
second ``signoff run`` with that list that run full-10's record could not
give, and a check that the build repeats on another machine.

The run
-------

The main flow reached its final GDS at 13:01 (1 h 11 min), the timing ECO and
its routing the finished GDS at 13:43, and the command ended at 14:46 with
DRC the longest item (3,546 s). The ECO made the same edits as in run full-10
(15 cells resized, 3 buffers; its view +0.100 ns setup and +0.085 ns hold),
and the figures that ``--record`` wrote are the same as run full-10's, line
for line (``runs/signoff.csv`` unchanged)::

   PASS  electrical   19 of 19 items passed, 147 s
   PASS  slack        36 of 36 items passed, 152 s
   OPEN  routing      5 of 6 items passed, 348 s
           fail top_layer: 31 nets above Metal5: core_clk on TopMetal2 at 972.000 2128.000 um, ...
   PASS  lvs          27 of 27 items passed, 950 s
   PASS  drc          3 of 3 items passed, 3546 s
   SIGNOFF OPEN gouda_trk (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run full-10
     - Run full-11
   * - Verdict
     - SIGNOFF FAIL (electrical on two stale slew rows; routing open)
     - SIGNOFF OPEN (routing's 'tool:' row only)
   * - Setup, func slow; hold, func and shift fast
     - +0.0889 ns; +0.0862 and +0.0691 ns
     - the same (the record holds setup +0.088865 ns and hold +0.069096 ns)
   * - Cell area, wire length, power
     - 989,149 um2, 4,375,776 um, 51.57 mW
     - the same
   * - Own checks
     - trunk-check fails on 3,634 pin tapers, others pass
     - the same: 3,471, 134 and 29 pin tapers on core_clk, smp_clk and spi_sck

The project's own checks give run full-10's figures: scan-sim passes (six
chains of 993 flops), xcheck-sim passes (spi_miso, irq and tmark known in
1,337 samples), em-check passes (worst 81.2% of the limit on a VDD Metal1
rail, TopVia1 24.1%), clock-check passes (core_clk rising-edge registers
2.201 to 3.457 ns, mean 2.518 ns; smp_clk 1.506 to 1.666 ns; spi_sck 0.968
to 0.984 ns), layer-check passes (64,834 routed nets, 1,081,654 segments on
Metal1 to Metal5), and trunk-check fails on the pin tapers. ``make signoff``
exits 2 on trunk-check.

The routing row's top-layer item was tried again with signoff 1.6d and reads
the same 31 bond-pad ports as nets above Metal5, so it stays a 'tool:' row.
Not compared: the databases of runs full-10 and full-11 byte for byte, since
run full-10's build folder went with its machine.
