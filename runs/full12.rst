Run full-12: the BIST start fix of design review R16, stopped at global routing
==============================================================================

Run full-12 is one invocation of ``make signoff NUM_CORES=12 SIGNOFF_CORES=12
GDS_THREADS=12`` at commit ``98e60da`` of branch ``r16-bist-frame``, in a
fresh clone with an empty build folder, started on 2026-12-23 at 12:33 at a
lower priority beside run full-11. It stopped in global routing after 1 h 20
min with ``GRT-0232``. The branch holds an RTL change made after the freeze,
so it has not joined main.

The change
----------

Design review R16: ``BIST_CTRL.START`` was accepted once ``CAPTURE_EN`` and
``TRK_EN`` were cleared, while the scheduler still finished its frame, and the
march then overwrote the frame's remaining context loads and dropped its
stores. The branch refuses ``START`` while the scheduler runs a frame, with
``BIST_REFUSED`` set, in one line of the register block::

   assign bist_refused = write_bist && (capture_bit || trk_en_bit || busy);

The bench run ``+test=mbist`` gained a step that clears both enables 300
cycles into a frame, writes ``START`` about 585 cycles in, expects it refused,
then checks both tracked channels' contexts after the frame and a later
``START`` that passes. On the RTL of main it fails with six errors::

   mbist: ERROR BIST_CTRL BUSY and done bits after START in a frame (0010) read 00000002, expected 00000000 under mask 0000ff02
   mbist: ERROR BIST_REFUSED after START in a frame (0002) read 00000004, expected 00000080 under mask 00000080
   mbist: ERROR channel 3 advanced -1 samples in 2 processed frames
   BENCH FAIL 6 errors in mbist

With the change, ``signoff run --only lock,design,bench,coverage`` passes
(bench 17 of 17, lines 99.868%, branches 99.407%) and ``make mutants`` passes
with the same seven survivors as main.

The run
-------

Synthesis gave nearly the same area (1,834,022 against 1,836,273 um2 for
main), but the netlist's names and structure changed throughout, so
placement and the tree differ from run full-11's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run full-11 (main)
     - Run full-12 (branch)
   * - Clock tree, setup at the slow corner
     - -0.30 ns
     - 0.00 ns
   * - Useful skew on window-close registers
     - 506 cells on 392 of 443
     - 600 cells on 436 of 453
   * - Hold repair after the skew step
     - 401 endpoints, 385 buffers
     - 652 endpoints, 18 buffers, RSZ-0064
   * - First global route
     - 11 extra iterations, 5,679,187 um
     - 24 extra iterations, 5,769,849 um
   * - Hold endpoints under the margin at global routing
     - 53 (48 buffers)
     - 1,225
   * - Incremental global route after the repair
     - no overflow
     - ``GRT-0232``, 457 congested tiles, each over by one track

The tree's last hold repair stopped on the margin (``Unable to repair all
hold checks within margin``) with 18 buffers, so the hold repair at global
routing met 1,225 endpoints under its 0.12 ns margin instead of about 50. Its
buffers overflowed lane 0 between x = 374 and 1,224 um, in two bands at y =
749 and 1,300 to 1,361 um. The router took the double-width rule off six
clock nets to make room (``GRT-0273``) and then stopped::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: global_route.tcl, 121 GRT-0232

The branch's two commits are kept beside this record as
``runs/full12_r16.patch``, written by ``git format-patch db2684e..98e60da``;
``git am`` applies them onto commit ``db2684e`` or later.

Not run: detailed routing, the timing ECO, the GDS and ``signoff run`` on
this branch. The fix for R16 stays off main until the layout routes with it.
The next step is the tree's hold repair: find why it stopped on the margin
with 18 buffers, at the placement of this netlist, and judge the change at
global routing before a full run.
