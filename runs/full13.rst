Run full-13: the retimed window close without useful skew, R16 fixed
====================================================================

Run full-13 is one invocation of ``make signoff NUM_CORES=12 SIGNOFF_CORES=12
GDS_THREADS=12`` at commit ``47842d6`` in a fresh clone with an empty build
folder, started on 2026-12-23 at 17:08. It was cut off at 19:00 or later,
during the timing ECO's detailed routing, when its machine was shut down, so
it has no verdict: this record keeps what it measured up to then. Run full-14
repeats it to the end (``runs/full14.rst``). Against run full-11 (commit
``487d0d4``) it has:

* the fix of design review R16 in the register block (BIST ``START`` refused
  while the scheduler runs a frame) and the bench run ``+test=bist_frame``
  that fails without it;
* the window close's prompt compare made on the correlator's next sum and
  registered (``runs/closure.rst``), proven equal to the frozen RTL by
  ``make close-proof``;
* useful skew aimed at the repair's 0.35 ns instead of 1.0 ns, which puts no
  delay cell on any register;
* the clock trunk stubs widened after detailed routing (``runs/trunk.rst``);
* the signed SDC of each mode without the flow's branches, the ECO's unused
  routing rounds removed, the hand-off views, the power report and the scan
  chains in the placed-design check.

Main flow
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run full-11
     - Run full-13
   * - Setup at placement (ideal clocks)
     - -0.50 ns, 9 endpoints
     - -0.04 ns, 1 endpoint
   * - Setup after the tree and its repair, before skew
     - -1.126 ns
     - +0.328 ns
   * - Skew delay cells (registers)
     - 506 (392)
     - 0 (0)
   * - Hold buffers at the tree
     - 728 + 385
     - 615 + 163
   * - Global route
     - 157 setup and 53 hold endpoints, 48 hold buffers, 0 overflow
     - 267 setup endpoints repaired to +0.358 ns, 373 hold endpoints, 38
       hold buffers, 0 overflow, 1 clock net off its rule
   * - Detailed route
     - 0 violations
     - 0 violations after 11 passes, then antenna repair (22 nets)
   * - Trunk stubs widened
     - none
     - 1,985 of 2,242 default-width segments on 580 nets; 257 left
       (211 without room, 46 beside a stub widened first)

Sign-off timing of the main flow's database, before the ECO (``signoff run
--only slack`` on ``base/6_final.odb``, its own output folder): setup in mode
func at the slow corner misses on 12 of 12,551 endpoints by 2.098 ns in all,
hold is met (+0.026 ns)::

   fail setup/func/slow_1p08V_125C: -0.52411 ns (at least 0), u_core/g_lane[1].u_lane/send_index[0]$_DFFE_PN0P_/Q to u_core/u_loop/word[9]$_DFFE_PN0P_/D; 12 of 12551 endpoints miss, by 2.098 ns in all

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst
   * - the loop filter's record word from lane 1's record sender (5)
     - -0.524 ns (``u_loop/word[9]``)
   * - lane 0's window close from the registered compare (6)
     - -0.330 ns (``integrators[22]``)
   * - lane 0's context memory input from its load sequencer (1)
     - -0.113 ns (``A_DIN[3]``)

Lane 0's window close misses at sign-off by 0.330 ns with no skew cell. In
run full-11, with 506 skew cells, the ECO read the main flow's database at
-0.45 ns in sign-off's extraction, all of it in the window close. The
global-route estimate read it +0.358 ns, so sign-off's extraction still reads
this logic about 0.7 ns heavier: the retiming shortened the path but left the
window close as wide as before. The worst path is now a cross-chip one, lane
1's record sender at the top of the core to the loop filter in the east
column. The aim of meeting setup before the ECO is not reached.

Timing ECO, up to the cut-off
-----------------------------

The ECO's round in mode func, on sign-off's parasitics of the main flow's
database, changed 37 cells (29 resized, the rest new or moved) and read its
own worst setup at +0.12 ns afterwards; the round in mode shift added two delay
cells for hold. 88 nets had their wires removed for rerouting. The run was cut
off during that detailed routing, so no figure after it exists.
