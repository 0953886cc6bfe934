# Gouda-TRK

Gouda-TRK is an L2 semi-codeless P(Y) tracking chip for geodetic reference
receivers, on IHP SG13G2 at a 122.76 MHz core clock in a 49-pad frame. It
captures 2-bit I/Q samples of L1 and L2 at 40.92 MS/s, correlates them against
locally generated P code in time-shared lanes of five channels, estimates the
W chip from the L1 prompt correlation, strips it from the L2 correlations and
closes the L2 carrier and code loops with L1 aiding from the host. The host
controls the chip and reads one measurement page per epoch over SPI.

![Routed layout](runs/route.png)

The routed chip from run full-10 (RTL of commit `782df83`, main flow and
timing ECO of `53756aa`; the flow's final routing image of the ECO's
database): the pad ring, the six SRAMs with their pins facing their logic,
the two lanes, the east column with the loop filter and SPI, and the empty
northeast keep-out.

The documents are in `doc/`: the specification, the interface (ports,
registers, SPI, resets, pages), the unit ports and the design review. Run
records are in `runs/`, with one table of all runs in `runs/runs.csv`.

## Status

The design is **not signed off**: every sign-off item but one passes, and
that one, the top-layer routing item, is a fault of the command (a 'tool:'
row). The project's own clock trunk check fails on pin tapers.

The latest `signoff run` is run full-11, made on 2026-12-23 by one `make
signoff NUM_CORES=12 SIGNOFF_CORES=12 GDS_THREADS=12` at commit `487d0d4` in
a fresh clone with an empty build folder on a new machine, in 2 h 57 min
(`runs/full11.rst`). Its verdict is `SIGNOFF OPEN gouda_trk (not signed
off): 27 passed; open: routing`, and routing is open only on the 'tool:'
row. It repeats run full-10 (commit `53756aa`, the same flow): the same ECO
edits, the same detailed-routing passes and the same recorded figures, line
for line. Run full-10 was the first whole `make signoff` of this flow: the
main flow from synthesis to its final GDS (1 h 11 min), the timing ECO on its
routed database, the ECO's routing within the main flow's guides, the
finishing step, the command on the ECO's database and the project's own
checks (`runs/full10.rst`). Setup in mode func at the slow corner is met at
+0.089 ns (the ECO took it from -0.450 ns; run full-9's reroute had left
+0.077 ns and two slew misses, now gone). Hold, slew, capacitance, clocks,
constraints, LVS (27 of 27) and DRC with density (0 violations) pass. Run
full-10's own verdict was `SIGNOFF FAIL`, on run full-9's two slew rows in
the pending list, which had nothing left to cover and were removed (commit
`487d0d4`); a second `signoff run` on its database was stopped when its
machine was replaced, and run full-11 stands in for it.

The project's own checks in runs full-10 and full-11: scan-sim,
xcheck-sim, em-check (worst 81.2% of the limit), clock-check and layer-check
pass; trunk-check fails on 3,634 pin tapers. A stricter copy of the kit's
antenna deck finds nothing in run full-10's GDS. The per-run figures are in
`runs/runs.csv` and `runs/signoff.csv` (from run full-10's `--record`, which
run full-11 wrote again unchanged), the records in `runs/full11.rst`,
`runs/full10.rst` and the earlier `runs/full*.rst`. The table names run
full-10 for each figure that run full-11 repeated.

| Target | Required | Measured | Run | Status |
| --- | --- | --- | --- | --- |
| Setup at the slow corner, mode func | 0 ns or better at 8.145 ns | +0.089 ns after the timing ECO (full-9: +0.077 ns; full-7, no ECO: -0.450 ns, 9 of 12,731 endpoints; full-4: -1.159 ns, 111) | full-10, `signoff run` | met |
| Setup, other modes and corners | 0 ns or better | met (mode func +1.578 ns typical, +1.780 ns fast; mode shift +13.132 ns slow) | full-10, `signoff run` | met |
| Recovery at the slow corner | 0 ns or better | +1.274 ns (full-1: -1.135 ns, 92 endpoints) | full-10, `signoff run` | met |
| Hold, mode func | 0 ns or better at every corner | met, worst +0.086 ns at fast (full-6: -0.017 ns at one skewed register) | full-10, `signoff run` | met |
| Hold, mode shift | 0 ns or better at every corner | met, worst +0.069 ns at fast (full-1: -2.203 ns) | full-10, `signoff run` | met |
| Slew, capacitance, fanout | Liberty's limits; output pads at 5 pF within their tables | met at every corner in both modes (full-9: two loads of `u_core/net7330` at 2.611 ns against 2.507 ns after the ECO's fresh global route; its wire is 0.407 pF at slow in full-10 against 0.785 pF) | full-10, `signoff run` | met |
| Port budgets, clocks, constraints | SPI 16 ns, sample 9 ns, scan 40% at the pins; registers at ports near the mean | sdc, constrained, exceptions and clocks pass; port skew 0.970 ns in mode shift (limit 1.2 ns) | full-10, `signoff run` | met |
| Routing | Metal1 to Metal5, no router marker, no open or short | no open, short or rule marker; 0 router violations | full-10, `signoff run`; `make layer-check` | met but for the top-layer item, a tool fault (ports on the bond pads read as TopMetal2), tried again on full-10 and full-11 and unchanged; `make layer-check` stands in and passes (64,834 nets, 1,081,654 segments on Metal1 to Metal5) |
| Antennas | none | 0 by the command and by the kit's deck; a stricter copy of the deck (protection through a diode only) finds nothing in full-10's filled GDS (full-4's GDS: three gates at 216.1, 209.3 and 200.3 against 200) | full-10, `signoff run`; the stricter deck on full-10's GDS, 20 min on three threads | met |
| Parasitics | every loaded net annotated | all nets | full-4, `signoff run` | met |
| LVS | clean | clean, 27 of 27 items | full-10, `signoff run` | met |
| DRC with density, seal ring and fill | clean | PASS, 3 of 3 items, 0 violations, in 57 min; the Pad.fR markers where the kit's bond pads meet their I/O cells are noted and not counted by the command | full-10, `signoff run` | met |
| Static IR drop at 1.25 times peak | 2% per rail (1.6% at the workload's power) | 0.44% at the workload's power (51.57 mW) | full-10, `signoff run` | met |
| Supply current density at 1.25 times the workload | within 60% of the LEF limit on every core supply wire and via | worst 81.2% of that limit (Metal1 rail, VDD); vias at most 24.1% (TopVia1) | full-10, `make em-check` | met |
| Clock trunks | double width above the leaf buffers | 848 trunk nets, 13,401 segments; every segment away from a pin at double width; 3,634 pin tapers at default width, at most 3.780 um (full-9: 3,690) | full-10, `make trunk-check` | open: the check holds every segment |
| Scan | six chains at 25 MHz | 6 chains of 993 flops, 2,051 bits checked a chain through the routed netlist | full-10, `make scan-sim` | met |
| Four-state reset | no control output unknown after reset | spi_miso, irq, tmark known in 1,337 samples | full-10, `make xcheck-sim` | met |
| Memory BIST on the final netlist | passes | gatesim 24 of 24 (bench run mbist included) | full-10, `signoff run` | met |
| Equivalence, structure, crossings, RTL match | pass | pass | full-10, `signoff run` | met |
| Lane throughput `lane_samples_per_cycle` | at least 1.667 | 1.7534 | full-10, `signoff run` (bench) | met |
| Coverage | 90% of lines and branches | 99.87% lines, 99.41% branches | full-10, `signoff run`; CI | met |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | passes, 86.7% and 85.0% caught; the same seven survivors | full-10, `signoff run`; CI | met; seven survivors listed |
| Size | about 32,000 logic cells, at most 64,000 | 55,139 cells after synthesis (with scan); 64,203 routed, fillers left out | full-4, `signoff run`; `make clock-check` | within the ceiling; over the plan |
| Channels | 15 | 10 (two lanes, chosen by cell count) | *Trial synthesis and lane count* | open |
| Floorplan | square core, 53% start, keep-out a fifth of the core width | 1,477.92 by 1,477.98 um core, 53.9% start, 63.25% routed (cells and macros) | full-4, `make place` floorplan check; full-10, `signoff run` | met |

Clock figures of run full-10 at the slow corner (`make clock-check`, the
flow's extraction): core_clk registers on the rising edge 2.201 to 3.457 ns
of insertion (mean 2.518 ns), a spread of 1.256 ns that includes the tree
stage's useful skew on the window-close registers (run full-4, before that
skew: 2.168 to 2.595 ns); smp_clk 1.506 to 1.666 ns, 0.160 ns; spi_sck 0.968
to 0.984 ns, 0.016 ns. The specification gives no skew target, so these
carry no limit.

Open, in order:

- routing:top_layer stays a 'tool:' row (31 bond-pad ports read as
  TopMetal2 nets; tried again with signoff 1.6d on runs full-10 and
  full-11 and unchanged); `make layer-check` stands in and passes.
- The clock trunk pin tapers: `make trunk-check` fails on 3,634 Metal2 stubs
  of at most 3.780 um where the double-width rule meets a cell pin; the
  router's switch for tapers is not in this OpenROAD build. The flow now
  widens the stubs after detailed routing where Metal2 has room
  (`flow/trunk_taper.tcl`). Applied to run full-11's final database it
  leaves 508 (`runs/trunk.rst`); no full run has the step yet.
- The window close still needs the ECO: without it, sign-off reads lane 0's
  window close 0.45 ns short (run full-7), because wirelength-driven
  placement spreads it along its lane's context memory. Timing-driven
  placement (run full-3, branch `td-place`) met setup through the clock tree
  but did not route; regions for the window close (branches `close-region`,
  `td-virtual`) scattered the lanes or stopped placement. The setup margin
  after the ECO is 0.089 ns.
- Design review R16 (BIST started inside a frame) is fixed in the RTL and
  the bench on branch `r16-bist-frame`, kept as `runs/full12_r16.patch`
  (`START` refused while the scheduler
  runs a frame; bench run mbist fails on main's RTL and passes there). Its
  run full-12 stopped at global routing: the netlist changed throughout,
  the tree's last hold repair stopped on its margin, and the hold buffers at
  global routing overflowed lane 0 (`runs/full12.rst`). Main keeps the
  frozen RTL and the host's workaround in the interface document until the
  branch routes.
- The lane count against the 15 channels (10 channels in two lanes), and the
  seven surviving mutants.

## RTL freeze

The RTL is frozen at commit `782df83` (the RTL has not changed since). The
outline is a 2,233.98 um square die with the core at 376.32 378.0 1854.24
1855.98 um, 1,477.92 by 1,477.98 um, which gives 53.9% utilization after
synthesis and scan replacement, 60.7% routed in run full-1, 62.2% in run
full-2, 62.4% in run full-4, 63.3% in run full-9 and 63.25% in runs full-10
and full-11 (after the timing ECO). A change to the RTL after this needs a
reason from a report, a review or a failing test. The first such change is
design review R16's, on branch `r16-bist-frame`, which has not yet routed.

## Building and testing

The test command, which CI runs, is:

    make ci

It elaborates the chip at 2, 3 and 4 lanes, runs the reference model's self
test, runs `signoff run signoff/gouda_trk.toml --only lock,design,bench,coverage`
and the mutation check, takes the chip through synthesis, floorplan and
placement, holds the placed design to the floorplan targets (and shows that
check failing on wrong settings), and runs `signoff run --early` on the placed
database. A clean-clone run of `.ci/run` at commit `86cddb5`, with an empty HOME, on
this machine on 2026-12-23, passed in 16 minutes (exit code 0), as did one at
`06ea67c` (17 minutes); the commits after `86cddb5` are documents and a run
record.

`make signoff` rebuilds the chip from a clean checkout through the main flow
(synthesis, floorplan, placement, clock trees, global and detailed routing
with antenna repair, final database), the timing ECO on the main flow's
routed database (`make eco`), the finished GDS of the ECO's database (seal
ring, metal fill and Activ and GatPoly fill), runs `signoff run` with
`--record` on the ECO's database (through a copy of
`signoff/gouda_trk.toml` that names it, written into `build/`), and then the
project's own checks: `scan-sim`, `xcheck-sim`, `em-check`, `trunk-check`,
`clock-check` and `layer-check`. `make signoff VARIANT=base` signs the main
flow's database instead, without the ECO. The ECO's func round edits cells
one at a time in the view of the extracted wires, scaled as sign-off scales
them (`flow/eco.tcl`, `flow/eco_setup.tcl`): larger cells, buffers beside
weak outputs, and the clock tree stage's useful skew; its shift round
repairs hold in mode shift; then every signal wire is removed and every net
is routed again by the main flow's own detailed routing, antenna repair and
fill, within the main flow's guides for each net that the ECO left alone
and new guides for the touched ones (`flow/eco_reroute.tcl`,
`ECO_GUIDES=keep`; `ECO_GUIDES=fresh` routes every net globally again, as
run full-9 did). The older routing rounds around held nets stay as
`ECO_ROUTE=rounds`; they have not converged (`runs/eco.rst`,
`runs/full9.rst`). In run full-10 the whole command took 2 h 52 min on 12
threads (main flow 1 h 11 min, ECO and its detailed routing 38 min, the
command 58 min with DRC the longest part), and run full-11, which shared its
machine, 2 h 57 min, so `make signoff` runs outside CI.
The tests that show
the own checks failing on bad inputs are `make test-eco-splice`, `make test-netsim`,
`make test-layout-checks`, `make test-layer-check`, `make test-gds-finish` and
`make test-check-floorplan`.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make final`, `make gds-finish`, `make lint`,
`make bench`, `make mutants`. Build results go to `build/`, which you can make
a link to a folder outside the checkout.

Tools the project needs, all on the `chip` machine image:

| Tool | Use |
| --- | --- |
| `signoff` | the project's sign-off; only SIGNOFF PASS counts as signed off |
| OpenROAD-flow-scripts, OpenROAD, Yosys with read_slang | synthesis and physical design |
| KLayout | GDS merge, seal ring and fill |
| Verilator 5 | lint, unit benches and the chip testbench |
| Icarus Verilog | scan shift and four-state simulations of the netlist |
| Python 3 with numpy | reference model and test vectors |
| IHP SG13G2 kit in `$PDK_ROOT` | cells, pads, SRAMs and rules |
