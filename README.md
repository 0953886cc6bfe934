# Gouda-TRK

Gouda-TRK is an L2 semi-codeless P(Y) tracking chip for geodetic reference
receivers, on IHP SG13G2 at a 122.76 MHz core clock in a 49-pad frame. It
captures 2-bit I/Q samples of L1 and L2 at 40.92 MS/s, correlates them against
locally generated P code in time-shared lanes of five channels, estimates the
W chip from the L1 prompt correlation, strips it from the L2 correlations and
closes the L2 carrier and code loops with L1 aiding from the host. The host
controls the chip and reads one measurement page per epoch over SPI.

![Routed layout](runs/route.png)

The routed chip from run full-9 (RTL of commit `782df83`, main flow of
`4c0cad9`, timing ECO of `e6b83ac`; the flow's final routing image of the
ECO's database): the pad ring, the six SRAMs with their pins facing their
logic, the two lanes, the east column with the loop filter and SPI, and the
empty northeast keep-out.

The documents are in `doc/`: the specification, the interface (ports,
registers, SPI, resets, pages), the unit ports and the design review. Run
records are in `runs/`, with one table of all runs in `runs/runs.csv`.

## Status

The design is **not signed off**.

The latest `signoff run` is on run full-9, made on 2026-12-23 by `make
signoff VARIANT=eco NUM_CORES=12 SIGNOFF_CORES=12 GDS_THREADS=12` in a fresh
clone with an empty build folder: the main flow from synthesis to its final
GDS at commit `4c0cad9`, then the timing ECO on its routed database, the
finishing step and the command on the ECO's database at commit `e6b83ac`
(three invocations of the same command in that clone; the first two were
stopped in the ECO's routing, whose scheme was then replaced, and the stamps
of the main flow held across them; `runs/full9.rst`). Its main flow repeats
run full-7 exactly (the routed database is the same file). Setup in mode
func at the slow corner is met: the ECO took it from -0.450 ns on 9
endpoints to +0.077 ns with 15 resized cells and 3 buffers, each edit judged
in the view of the extracted wires. Hold, clocks, constraints, LVS (27 of
27) and DRC with density (0 violations, 66 minutes) pass. The verdict was
`SIGNOFF FAIL gouda_trk (not signed off): 25 passed; failed: slack,
electrical; open: routing`: slack failed only on run full-7's setup row,
which had nothing left to cover and is removed; electrical fails on two
loads of one net over the slew limit at the slow corner (2.611 ns against
2.507 ns), where the ECO's reroute doubled the net's wire; that miss now
stands in `signoff/pending`; and the top-layer item is a tool fault. The
project's own checks: scan-sim, xcheck-sim, em-check (worst 81.3% of the
limit), clock-check and layer-check pass; trunk-check fails on 3,690 pin
tapers. The per-run figures are in `runs/runs.csv` and `runs/signoff.csv`,
the records in `runs/full9.rst` and the earlier `runs/full*.rst`.

| Target | Required | Measured | Run | Status |
| --- | --- | --- | --- | --- |
| Setup at the slow corner, mode func | 0 ns or better at 8.145 ns | +0.077 ns after the timing ECO (full-7: -0.450 ns, 9 of 12,731 endpoints; full-6: -0.605 ns, 33; full-4: -1.159 ns, 111) | full-9, `signoff run` | met |
| Setup, other modes and corners | 0 ns or better | met (mode func +1.597 ns typical, +1.788 ns fast; mode shift +12.290 ns slow) | full-9, `signoff run` | met |
| Recovery at the slow corner | 0 ns or better | +1.289 ns (full-1: -1.135 ns, 92 endpoints) | full-4, `signoff run` | met |
| Hold, mode func | 0 ns or better at every corner | met, worst +0.076 ns at fast (full-6: -0.017 ns at one skewed register) | full-9, `signoff run` | met |
| Hold, mode shift | 0 ns or better at every corner | met, worst +0.073 ns at fast (full-1: -2.203 ns) | full-9, `signoff run` | met |
| Slew, capacitance, fanout | Liberty's limits; output pads at 5 pF within their tables | 2 pins over the slew limit at slow in both modes, two loads of `u_core/net7330` at 2.611 ns against 2.507 ns; capacitance and fanout met; 17 of 19 items (full-7: 19 of 19) | full-9, `signoff run` | open: the ECO's reroute took that net's wire from 0.415 to 0.785 pF |
| Port budgets, clocks, constraints | SPI 16 ns, sample 9 ns, scan 40% at the pins; registers at ports near the mean | sdc, constrained, exceptions and clocks pass; port skew 0.967 ns in mode shift (limit 1.2 ns) | full-9, `signoff run` | met |
| Routing | Metal1 to Metal5, no router marker, no open or short | no open, short or rule marker; 0 router violations | full-9, `signoff run`; `make layer-check` | met but for the top-layer item, a tool fault (ports on the bond pads read as TopMetal2), tried again on full-7 and unchanged; `make layer-check` stands in and passes (64,834 nets, 1,086,215 segments on Metal1 to Metal5) |
| Antennas | none | 0 by the command and by the kit's deck; a stricter copy of the deck (protection through a diode only) finds three gates over the ratio of 200 in run full-4's filled GDS: 216.1 and 209.3 behind pins inside the L1 sample buffer memory, 200.3 in lane 1 at the core's west edge (full-2: 214.6 and 200.3) | full-4, `signoff run`; the stricter deck on full-4's GDS, 25 min on four threads | met; the three gates listed as a weakness |
| Parasitics | every loaded net annotated | all nets | full-4, `signoff run` | met |
| LVS | clean | clean, 27 of 27 items | full-9, full-7, `signoff run` | met |
| DRC with density, seal ring and fill | clean | PASS, 3 of 3 items, 0 violations, in 66 min; the 626 Pad.fR markers where the kit's bond pads meet their I/O cells are noted and not counted by the command | full-9, `signoff run` | met |
| Static IR drop at 1.25 times peak | 2% per rail (1.6% at the workload's power) | 0.44% at the workload's power (51.6 mW) | full-9, `signoff run` | met |
| Supply current density at 1.25 times the workload | within 60% of the LEF limit on every core supply wire and via | worst 81.3% of that limit (Metal1 rail, VDD); vias at most 24.1% (TopVia1) | full-9, `make em-check` | met |
| Clock trunks | double width above the leaf buffers | 848 trunk nets, 13,476 segments; every segment away from a pin at double width; 3,690 pin tapers at default width, at most 3.780 um (full-7: 3,661) | full-9, `make trunk-check` | open: the check holds every segment |
| Scan | six chains at 25 MHz | 6 chains of 993 flops, 2,051 bits checked a chain through the routed netlist | full-9, `make scan-sim` | met |
| Four-state reset | no control output unknown after reset | spi_miso, irq, tmark known in 1,337 samples | full-9, `make xcheck-sim` | met |
| Memory BIST on the final netlist | passes | gatesim 24 of 24 (bench run mbist included) | full-9, `signoff run` | met |
| Equivalence, structure, crossings, RTL match | pass | pass | full-4, `signoff run` | met |
| Lane throughput `lane_samples_per_cycle` | at least 1.667 | 1.7534 | full-4, `signoff run` (bench) | met |
| Coverage | 90% of lines and branches | passes (99.87% lines, 99.41% branches in the bench run of commit `76773a1`) | `make bench`, CI | met |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | passes; the same seven survivors | full-4, `signoff run`; CI | met; seven survivors listed |
| Size | about 32,000 logic cells, at most 64,000 | 55,139 cells after synthesis (with scan); 64,203 routed, fillers left out | full-4, `signoff run`; `make clock-check` | within the ceiling; over the plan |
| Channels | 15 | 10 (two lanes, chosen by cell count) | *Trial synthesis and lane count* | open |
| Floorplan | square core, 53% start, keep-out a fifth of the core width | 1,477.92 by 1,477.98 um core, 53.9% start, 63.3% routed (cells and macros) | full-4, `make place` floorplan check; full-9, `make clock-check` | met |

Clock figures of run full-4 at the slow corner (`make clock-check`, the
flow's extraction): core_clk registers on the rising edge 2.168 to 2.595 ns
of insertion, 0.427 ns of skew; smp_clk 1.520 to 1.685 ns, 0.164 ns; spi_sck
0.958 to 0.976 ns, 0.018 ns. The specification gives no skew target, so these
carry no limit.

Open, in order:

- Slew at the slow corner, both modes: two loads of one net in lane 1's
  context (`u_core/net7330`) at 2.611 ns against 2.507 ns in run full-9. The
  ECO routes every signal net again on its placement, and that route took
  this net's wire from 0.415 to 0.785 pF (slow corner) where run full-7's
  identical main-flow routing met the limit; the ECO changed no cell on the
  net. Next: repair slew and capacitance again after the ECO's reroute, in
  the view of its extraction, or keep the main flow's guides for the nets
  that the ECO did not touch.
- routing:top_layer stays a 'tool:' row (31 bond-pad ports read as
  TopMetal2 nets; tried again with signoff 1.6d on run full-7 and unchanged);
  `make layer-check` stands in.
- The window close still needs the ECO: without it, sign-off reads lane 0's
  window close 0.45 ns short (run full-7), because wirelength-driven
  placement spreads it along its lane's context memory. Timing-driven
  placement (run full-3, branch `td-place`) met setup through the clock tree
  but did not route; regions for the window close (branches `close-region`,
  `td-virtual`) scattered the lanes or stopped placement.
- Three gates over the antenna ratio of 200 in a stricter copy of the kit's
  deck on run full-4's GDS (216.1 and 209.3 inside the L1 sample buffer
  memory, 200.3 in lane 1), which the command and the kit's deck pass; not
  run on run full-9's GDS.
- The trunk pin tapers (`make trunk-check` fails), the lane count against the
  15 channels, design review R16 (BIST started inside a frame), and the seven
  surviving mutants.

## RTL freeze

The RTL is frozen at commit `782df83` (the RTL has not changed since). The
outline is a 2,233.98 um square die with the core at 376.32 378.0 1854.24
1855.98 um, 1,477.92 by 1,477.98 um, which gives 53.9% utilization after
synthesis and scan replacement, 60.7% routed in run full-1, 62.2% in run
full-2, 62.4% in run full-4 and 63.3% in run full-9 (after the timing ECO). A change to the RTL after
this needs a reason from a report, a review or a failing test. The first
such candidate is design review R16.

## Building and testing

The test command, which CI runs, is:

    make ci

It elaborates the chip at 2, 3 and 4 lanes, runs the reference model's self
test, runs `signoff run signoff/gouda_trk.toml --only lock,design,bench,coverage`
and the mutation check, takes the chip through synthesis, floorplan and
placement, holds the placed design to the floorplan targets (and shows that
check failing on wrong settings), and runs `signoff run --early` on the placed
database. A clean-clone run of `.ci/run` at commit `4159d5b` (the run full-9 record), with an empty HOME, on
this machine on 2026-12-23, passed in 17 minutes (exit code 0), as did one at
`e6b83ac`, the last flow commit (18 minutes); the commits after `4159d5b` are documents.

`make signoff` rebuilds the chip from a clean checkout through the main flow
(synthesis, floorplan, placement, clock trees, global and detailed routing
with antenna repair, final database) to the finished GDS (seal ring, metal
fill and Activ and GatPoly fill), runs `signoff run signoff/gouda_trk.toml
--record`, and then the project's own checks: `scan-sim`, `xcheck-sim`,
`em-check`, `trunk-check`, `clock-check` and `layer-check`. `make signoff
VARIANT=eco` does the same with the timing ECO on the main flow's routed
database (`make eco`) between the main flow and the finishing step, and signs
the ECO's database with a copy of the configuration that names it (written
into `build/`). The ECO's func round edits cells one at a time in the view of
the extracted wires, scaled as sign-off scales them (`flow/eco.tcl`,
`flow/eco_setup.tcl`): larger cells, buffers beside weak outputs, and the
clock tree stage's useful skew; its shift round repairs hold in mode shift;
then every signal net is routed again on the ECO's placement by the main
flow's own detailed routing, antenna repair and fill (`flow/eco_reroute.tcl`).
The older routing rounds around held nets stay as `ECO_ROUTE=rounds`; they
have not converged (`runs/eco.rst`, `runs/full9.rst`). In run full-9 the main
flow took 1 h 7 min on 12 threads to its final GDS (detailed routing 31
minutes), so `make signoff` runs outside CI.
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
