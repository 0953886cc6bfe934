Run history
===========

This record keeps the earlier figures and decisions that the README no longer
carries. Each run has its own record beside this one, and ``runs.csv`` holds
one line for each stage of each run.

Runs full-10 and full-11
------------------------

Run full-10 (commit ``53756aa``, RTL of commit ``782df83``) was the first
whole ``make signoff`` of the current flow. It took 2 h 52 min on 12 threads:
the main flow 1 h 11 min to its final GDS, the timing ECO and its detailed
routing 38 min, and the command 58 min, with DRC the longest item. Its own
verdict was ``SIGNOFF FAIL``, on two slew rows of run full-9 that were still
in the pending list with nothing left to cover. They were removed at commit
``487d0d4``. A second ``signoff run`` on run full-10's database was stopped
when its machine was replaced.

Run full-11 repeated the whole command at commit ``487d0d4`` in a fresh clone
on the new machine, on 2026-12-23, in 2 h 57 min while it shared the machine.
It made the same ECO edits, the same detailed-routing passes and the same
recorded figures as run full-10, line for line (``full11.rst``), and gave
``SIGNOFF OPEN`` with routing open only on its top-layer item. That item was
tried again with signoff 1.6d on both runs and is unchanged.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier runs
     - Runs full-10 and full-11
   * - Setup, mode func, slow corner
     - full-4: -1.159 ns, 111 endpoints; full-7 (no ECO): -0.450 ns, 9 of
       12,731 endpoints; full-9: +0.077 ns
     - +0.089 ns after the timing ECO
   * - Recovery, slow corner
     - full-1: -1.135 ns, 92 endpoints
     - +1.274 ns
   * - Hold, mode func
     - full-6: -0.017 ns at one skewed register
     - +0.086 ns at fast
   * - Hold, mode shift
     - full-1: -2.203 ns
     - +0.069 ns at fast
   * - Slew at the loads of ``u_core/net7330``
     - full-9: 2.611 ns against 2.507 ns after the ECO's fresh global route
       (wire 0.785 pF at slow)
     - met (wire 0.407 pF at slow)
   * - Stricter antenna deck (protection through a diode only)
     - full-4's GDS: three gates at 216.1, 209.3 and 200.3 against 200
     - nothing in full-10's filled GDS (20 min on three threads)
   * - Clock trunk pin tapers
     - full-9: 3,690
     - 3,634
   * - Routed utilization (cells and macros)
     - full-1: 60.7%; full-2: 62.2%; full-4: 62.4%; full-9: 63.3%
     - 63.25%
   * - ``core_clk`` insertion, rising-edge registers, slow corner
     - full-4, before useful skew: 2.168 to 2.595 ns
     - 2.201 to 3.457 ns, mean 2.518 ns

The other clock trees of run full-10 read 1.506 to 1.666 ns (``smp_clk``)
and 0.968 to 0.984 ns (``spi_sck``) at the slow corner, from ``make
clock-check`` on the flow's extraction. The specification gives no skew
target, so these carry no limit.

Flow decisions
--------------

The timing ECO first routed the touched nets in rounds around the held ones.
Those rounds never converged (``eco.rst``, ``full9.rst``), and neither the
rounds nor the reroute with fresh global guides of run full-9 are in the flow
any more. The ECO now removes every signal wire and routes every net again
within the main flow's guides for the nets that it left alone.

The window close still needs the ECO. Timing-driven placement (run full-3,
branch ``td-place``) met setup through the clock tree but did not route.
Placement regions for the window close (branches ``close-region`` and
``td-virtual``) scattered the lanes or stopped placement.

The fix of design review R16 lives on branch ``r16-bist-frame`` and in
``full12_r16.patch``. Its run full-12 stopped at global routing: the netlist
changed throughout, the tree's last hold repair stopped on its margin, and the
hold buffers at global routing overflowed lane 0 (``full12.rst``).

CI
--

A clean-clone run of ``.ci/run`` with an empty HOME passed at commit
``86cddb5`` in 16 minutes (exit code 0), and one at ``06ea67c`` in 17 minutes.
