Gouda-TRK release 1.0
=====================

Release 1.0 is commit ``@@COMMIT@@`` (tag ``v1.0``). Its figures come from run
full-14, one ``make signoff NUM_CORES=12 SIGNOFF_CORES=12 GDS_THREADS=12`` in a
fresh clone of that commit with an empty build folder (``runs/full14.rst``).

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

@@VERDICT@@

What changed since run full-11
------------------------------

* Design review R16 is fixed in the RTL: BIST ``START`` is refused while the
  scheduler runs a frame. The host workaround is no longer needed. The bench
  run ``+test=bist_frame`` fails on the RTL without the fix.
* The window close compares the correlator's next prompt sum with the
  thresholds and registers the result, which ``make close-proof`` proves equal
  to the frozen RTL at every output by k-induction. The main flow then needs no
  useful-skew delay cell (506 in run full-11).
* The clock trunk stubs at cell pins are widened after detailed routing.
* The signed SDC of each mode holds no flow-only branch, the placed-design
  check in CI traces the six scan chains, and ``make signoff`` ends with the
  power report and the hand-off views.

Listed items
------------

@@LISTED@@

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
