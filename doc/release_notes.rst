Gouda-TRK release 1.0
=====================

Release 1.0 is commit ``782076e`` (tag ``v1.0``). Its figures come from run full-15, one ``make
signoff NUM_CORES=12 SIGNOFF_CORES=12 GDS_THREADS=12`` in a fresh clone of
commit ``b4dff91`` (``runs/full15.rst``). That run took the main flow's stages
from run full-14's build folder, where the same flow had built them from an
empty build folder at commit ``bbaced9``: their recorded input hashes matched,
so it redid the timing ECO, the finished GDS, ``signoff run``, the own checks,
the power report and the views. The release commit differs from ``b4dff91``
in the list of SDC files that the views copy (the views step failed without
the func mode's common SDC, and ``make views`` at commit ``9c8b543``, which
differs from the release commit in documents, records and pending reason
texts only, passed on the run's database), in the reason texts of the pending
list, and in documents and run records.

What it is
----------

A 15-channel L2 semi-codeless P(Y) tracking chip planned in time-shared lanes
of five channels, built with two lanes, so it tracks 10 channels. It runs its
core at 122.76 MHz on IHP SG13G2 in a 49-pad frame on a 2,233.98 um square die,
with six single- and dual-port SRAMs on the die. *Gouda-TRK specification*
describes the design, *Gouda-TRK interface* the registers and the SPI protocol,
and *Gouda-TRK integration notes* the pads, clocks, resets and board
environment.

Sign-off
--------

The design is **not signed off**. ``signoff run`` on run full-15's database
gives ``SIGNOFF OPEN gouda_trk (not signed off): 27 passed; open: routing``.
Routing is open only on its top-layer item, which is a fault of the command:
it reads the 31 signal ports on the bond pads in TopMetal2 as nets routed
above Metal5. ``make layer-check`` stands in and finds every one of 64,477
routed nets on Metal1 to Metal5.

Every other item passes: setup +0.154 ns in mode func at the slow corner
after the timing ECO, hold +0.059 ns (func) and +0.048 ns (shift) at the fast
corner, slew, capacitance and fanout at every corner, port budgets, LVS (27
of 27), DRC with density, seal ring and fill (3 of 3), antennas, static IR
drop (0.441% on VDD at the workload), the bench and gate-level runs,
coverage (99.87% of lines, 99.41% of branches) and mutants (86.7% and 85.0%).

Of the project's own checks, scan-sim, xcheck-sim, em-check, clock-check and
layer-check pass, and trunk-check fails on 245 pin tapers.

What changed since run full-11
------------------------------

* Design review R16 is fixed in the RTL: BIST ``START`` is refused while the
  scheduler runs a frame. The host workaround is no longer needed. The bench
  run ``+test=bist_frame`` fails on the RTL without the fix.
* The window close compares the correlator's next prompt sum with the
  thresholds and registers the result, which ``make close-proof`` proves equal
  to the frozen RTL at every output by k-induction. The main flow then needs no
  useful-skew delay cell (506 in run full-11).
* The timing ECO edits cells up to 0.3 ns of setup slack in its own view,
  since sign-off's extraction after the ECO's reroute reads the edited window
  close up to 0.17 ns slower than that view.
* The clock trunk stubs at cell pins are widened after detailed routing
  (3,634 default-width tapers in run full-11, 245 in run full-15).
* The signed SDC of each mode holds no flow-only branch, the placed-design
  check in CI traces the six scan chains, and ``make signoff`` ends with the
  power report and the hand-off views.

Listed items
------------

* ``gouda_trk:routing:top_layer`` (a 'tool:' row): see Sign-off above.
* ``trunk_width``: 245 Metal2 stubs of at most 4.620 um at the default width
  where the clock trunks' double-width rule meets a cell pin. The flow widens
  1,985 of 2,242 such stubs after detailed routing; the rest have no room on
  the 0.48 um Metal2 track pitch. Three attempts are recorded in
  ``runs/trunk.rst``.
* Setup is met only after the timing ECO. Before it, sign-off reads lane 0's
  window close at -0.330 ns and lane 1's record sender to the loop filter at
  -0.524 ns. The window close still spreads along its lane's context memory,
  and the memory between the lanes stays where the plan put it: moving it to
  the core's north edge did not route (``runs/closure.rst``).
* The worst VDD Metal1 rail, on the core's east edge, carries 95.1% of 60% of
  the LEF's current limit at 1.25 times the workload.
* Seven mutants survive; each has a row in ``signoff/pending`` with the reason
  that no pin changes and the tests tried.
* The chip has 10 channels in two lanes against the 15 planned, as the lane
  count chosen by trial synthesis leaves it.
* The IR and current figures leave out the package, the bond wires and the pad
  ring's own supplies, and rest on activity without cell delays.

Hand-off views
--------------

``make signoff`` builds the views from the signed database after the command
and the project's own checks; ``make views`` builds them again from an
existing sign-off run. They are written to ``build/views`` and are not kept in
the repository:

* ``gouda_trk.gds``: the filled GDS with its seal ring;
* ``gouda_trk.lef``: the chip's abstract (outline, bond-pad pins,
  obstructions);
* ``gouda_trk_func_<corner>.lib``: timing models of mode func at the slow,
  typical and fast corners, each written in a session of its own;
* ``gouda_trk.v``: the final netlist;
* ``gouda_trk_<corner>.spef``: the parasitics of each corner, from sign-off's
  own extraction;
* ``constraints/``: the SDC of modes func and shift as signed, with the board
  environment that both read.

Each view is read back by the tool that consumes it, and the target fails on
an error or a missing view. *Gouda-TRK integration notes*, section Hand-off
views, gives the details.
