Run full-9: the whole flow from a clean checkout, with the timing ECO
=====================================================================

Run full-9 takes the chip from a clean checkout through the main flow, the
timing ECO on its routed database and the finishing step to ``signoff run``,
with ``make signoff VARIANT=eco NUM_CORES=12 SIGNOFF_CORES=12
GDS_THREADS=12`` in a fresh clone with an empty build folder. It answers run
full-7's one failing item, setup in mode func at the slow corner (-0.450 ns,
9 endpoints). All figures below are from the logs of these runs unless a
line names another.

Run full-8 (stopped)
--------------------

Run full-8 started the same way at commit ``2c809ec``, whose useful skew
added a finer step (``sg13g2_buf_1``) after the delay cells and raised the
cap to the mean clock arrival plus 1.15 ns, for the three window-close
registers that run full-7 had left 0.12 ns below its cap. Synthesis,
floorplan and placement (on 12 threads, as in run full-4) gave the same
placement as run full-4: the mean core_clk register arrival after the tree
was 2.956 ns in both. The skew then put 706 delay cells on 427 of 443
window-close registers (run full-7: 506 on 392), ``integrators[9]`` went from
3.048 to 4.028 ns with an sd3, an sd2 and a buf_1, and the tree stage ended at
TNS -0.37 ns after 393 hold buffers. Global routing then stopped during the
hold repair after its setup repair (``GRT-0232 Routing congestion too high``,
33 minutes into the stage; the whole stage took 13 minutes in run full-9). The run was
stopped, and the finer step backed out (commit ``4c0cad9``): the ECO below
closes the last paths instead.

The timing ECO, tried on run full-7's routed database
------------------------------------------------------

``make eco`` repairs the routed database against its extracted wires. Its
placement rounds (``flow/eco.tcl``) had repaired setup with
``repair_timing``, which estimates every net from placement again as it
starts (run eco-3) and so judges the wrong paths. The func round now edits
cells one at a time and judges each edit in the view of the extracted wires
(``flow/eco_setup.tcl``): first larger cells of the same function along the
worst path of each endpoint under 0.1 ns, then an ``sg13g2_buf_4`` beside
each weak output that has no larger size, then the useful skew of the clock
tree stage where a window-close register is still short. An edit stays only
if its endpoint gains, the chip's worst setup slack does not fall and hold
stays above 0.06 ns. The parasitics are read again between the two kinds of
edit, since an ``insert_buffer`` after ``replace_cell`` in one view stopped
with EST-0104.

With sign-off's own SPEF files of run full-7 in a scratch session, this view
read -0.450 ns, TNS -1.549 ns and hold +0.085 ns, sign-off's figures; the
flow's extraction, scaled as sign-off scales it, read the same (-0.45, -1.55,
+0.08). On run full-7's routed database (run eco-5, commit ``b95823a``, three
threads) the func round resized 15 cells and added 3 buffers; legalized, it
read setup +0.12 ns and hold +0.08 ns under the flow's constraints, and the
shift round added nothing. The worst path went from -0.320 ns after the
sizing to +0.226 ns with the three buffers, beside two ``sg13g2_xnor2_1``
and one ``sg13g2_nand2_2`` that drove 48 to 72 fF at 0.36 to 0.67 ns edges.

Routing the ECO
~~~~~~~~~~~~~~~

The routing rounds of ``make eco`` route the touched nets with every other
net held as fixed wires, and release held nets near the markers that a round
leaves. For this ECO (17 cells changed, 39 nets touched):

.. list-table::
   :header-rows: 1

   * - Try
     - Released
     - Markers after each round
   * - eco-5 (``b95823a``), released near the markers only
     - 26, then 66 nets
     - 5, 6, 18 (Metal2 spacing and shorts)
   * - eco-6 (``4c0cad9``), also every held net within 1 um of a cell with a pin on a touched net
     - 1,349 nets in round 1
     - 217 after round 1; stopped
   * - eco-7 (``bccff9b``), also every held net within 0.5 um of a changed cell
     - 249 nets in round 1
     - 40 after round 1; stopped

Each released net is routed afresh along its whole length and meets other
held nets, so releasing more made it worse. Run eco-5's spliced database,
extracted again, read setup +0.12 ns and hold +0.08 ns under the flow's
constraints, so the edits hold once routed; only the routing was not clean.

The ECO's routing is now the main flow's own (commit ``e6b83ac``,
``ECO_ROUTE=reroute``, the default): every signal wire of the ECO's
placement is removed, one global route with the main flow's layer
adjustments gives every net guides (``flow/eco_reroute.tcl``), and the
variant's detailed routing, antenna repair and fill follow as in the main
flow. The rounds stay in the Makefile as ``ECO_ROUTE=rounds``.

Invocations of run full-9
-------------------------

One clone, one build folder, three invocations of the same command:

1. At commit ``4c0cad9`` from an empty build folder: synthesis to the main
   flow's final GDS, then the ECO's func round (15 cells resized, 3 buffers,
   +0.12 ns setup, +0.08 ns hold), shift round and global route; stopped in
   the first routing round, which released 1,349 nets as in eco-6.
2. At commit ``bccff9b`` (``git pull`` in the clone): the stamps of the main
   flow held; the ECO's placement rounds ran again with the same result and
   the first routing round ended at 40 markers, as in eco-7; stopped.
3. At commit ``e6b83ac``: the ECO's full reroute, the finishing step, ``signoff
   run`` on the ECO's database and the project's own checks.

The main flow of run full-9 repeats run full-7's steps at every figure that
the logs print: placement TNS -1.24 ns after detailed placement; the tree
stage with 971 setup endpoints repaired, 728 hold buffers, 506 skew cells on
392 of 443 window-close registers, 385 hold buffers at 0.12 ns, TNS
-1.31 ns; global routing with no overflow, 157 endpoints repaired, 48 hold
buffers, antenna repair 207 to 0; detailed routing in 31 minutes on 12
threads to 0 violations. Its routed database is byte for byte the same file
as run full-7's ``5_route.odb`` (``cmp``), which run full-7 had built on 14
threads from a copy of run full-4's build folder.

The ECO in run full-9
---------------------

The func round repeated eco-5's edits exactly (15 cells resized, 3 buffers,
17 cells changed, 39 nets touched; +0.12 ns setup and +0.08 ns hold in the
view of the extracted wires under the flow's constraints); the shift round
found nothing to repair. The reroute's global route had no overflow
(5,791,348 um) and gave every net of several pins guides; detailed routing
went 22,304, 5,655, 5,304, 293, 42, 22, 6, 6, 0 violations, and the antenna
rounds 3,608 to 0, 348 to 0 and 4 to 0, with no antenna violation at the end.

Sign-off
--------

The command's verdict on the ECO's database::

   SIGNOFF FAIL gouda_trk (not signed off): 25 passed; failed: slack, electrical; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

and the items that did not pass::

   FAIL  electrical   17 of 19 items passed, 151 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core/g_lane[1].u_lane/u_ctx/_1848_/A 2.611 ns (at most 2.507), u_core/g_lane[1].u_lane/u_ctx/_1982_/A 2.61 ns (at most 2.507)
           fail slew/shift/slow_1p08V_125C: 2 pins over; (the same two pins)
   FAIL  slack        36 of 37 items passed, 159 s
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row gouda_trk:slack:setup/func/slow_1p08V_125C: remove the row
   OPEN  routing      5 of 6 items passed, 368 s
           fail top_layer: 31 nets above Metal5 (the 'tool:' row)
   PASS  drc          3 of 3 items passed, 3942 s
   PASS  lvs          27 of 27 items passed, 952 s

.. list-table::
   :header-rows: 1

   * - Item
     - Run full-7
     - Run full-9 (the ECO's database)
   * - Setup, func, slow
     - -0.450 ns, 9 endpoints, -1.549 ns
     - +0.077 ns
   * - Hold, worst
     - +0.085 ns (func, fast), +0.076 ns (shift, fast)
     - +0.076 ns (func, fast), +0.073 ns (shift, fast)
   * - Electrical
     - 19 of 19 items
     - 17 of 19: two loads of ``u_core/net7330`` at 2.611 ns against 2.507 ns (slew, slow, both modes)
   * - Port skew, shift
     - met
     - met, 0.967 ns
   * - DRC, LVS
     - PASS (60 min), 27 of 27
     - PASS (66 min), 27 of 27
   * - Utilization (cells and macros over the core)
     - 62.4% (run full-4)
     - 63.3%

The project's own checks on the same database: scan-sim (6 chains of 993
flops), xcheck-sim (1,337 samples), em-check (worst 81.3% of the limit, on a
VDD Metal1 rail; TopVia1 24.1%), clock-check and layer-check (64,834 nets,
1,086,215 segments on Metal1 to Metal5) pass; trunk-check fails on 3,690 pin
tapers (longest 3.780 um), as in every run.

Diagnosis
---------

The ECO closed setup: the worst path, lane 0's correlator sum into its
window close, went from -0.450 ns to above +0.077 ns with larger buffers on
its fanout, and three buffers beside single-size gates that drove long wires
at 0.36 to 0.67 ns edges. Sign-off's figure (+0.077 ns) is 0.043 ns below
the ECO's own view (+0.12 ns): the reroute changed every wire.

The reroute also caused the one new miss. ``u_core/net7330`` runs from the
wire buffer ``u_core/wire7331`` (``sg13g2_buf_8``, 0.18 ns at its output) to
four loads in lane 1's context; its extracted capacitance went from 0.370 pF
in run full-7 (the same main-flow routing) to 0.701 pF after the reroute
(times 1.12 at the slow corner: 0.415 and 0.785 pF), and the edge at its far
loads from within the limit to 2.611 ns. The ECO changed no cell on this net.
The two electrical items stand in ``signoff/pending`` with this cause, and the
setup row is removed as the command asks.

Next: repair slew and capacitance after the ECO's reroute, in the view of its
own extraction, or give the reroute the main flow's guides for every net that
the ECO did not touch, so that only the touched nets can move.
