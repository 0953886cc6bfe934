# Gouda-TRK

Gouda-TRK is an L2 semi-codeless P(Y) tracking chip for geodetic reference
receivers, on IHP SG13G2 at a 122.76 MHz core clock in a 49-pad frame. It
captures 2-bit I/Q samples of L1 and L2 at 40.92 MS/s, correlates them against
locally generated P code in time-shared lanes of five channels, estimates the
W chip from the L1 prompt correlation, strips it from the L2 correlations and
closes the L2 carrier and code loops with L1 aiding from the host. The host
controls the chip and reads one measurement page per epoch over SPI.

![Routed layout](runs/route.png)

The routed chip from run full-2 (RTL of commit `782df83`, flow of `91ff90a`):
the pad ring, the six SRAMs with their pins facing their logic, the two lanes,
the east column with the loop filter and SPI, and the empty northeast
keep-out.

The documents are in `doc/`: the specification, the interface (ports,
registers, SPI, resets, pages), the unit ports and the design review. Run
records are in `runs/`, with one table of all runs in `runs/runs.csv`.

## Status

The design is **not signed off**.

The latest `signoff run` is on run full-2 (flow of commit `91ff90a`, RTL of
the freeze at `782df83`), started by `make signoff` at 15:57 on 2026-12-21
after a build from an empty build folder on a new machine. Every check but
DRC had reported when the figures below were written (DRC takes about two and
a half hours), so the run has no verdict line yet. The record is `runs/full2.rst`, the failing items stand in `signoff/pending`
with figures and causes, and the per-run figures are in `runs/runs.csv`.

Run full-2 repairs timing in the main flow, before detailed routing, instead
of in an ECO on a routed database (the ECO's routing rounds never converged,
runs eco-2 to eco-4 in `runs/eco.rst`). Against run full-1, sign-off timing
on the same RTL went from -3.258 ns on 533 endpoints to -1.063 ns on 77,
recovery and hold in mode func are met, hold in mode shift went from
-2.203 ns to -0.075 ns on one endpoint, slew pins at slow from 222 to 11,
and routing is clean. The changes: wires estimated per corner toward
sign-off's extraction (1.4 times the platform's capacitance at placement,
sign-off's 1.12 and 0.88 from the clock tree on), edges held to 1 ns, the
cross-tree hold paths of mode shift repaired in the flow, and tie cells
beside their SRAM pins.

| Target | Required | Measured | Run | Status |
| --- | --- | --- | --- | --- |
| Setup at the slow corner, mode func | 0 ns or better at 8.145 ns | -1.063 ns, 77 of 12,731 endpoints, -15.18 ns in all (full-1: -3.258 ns, 533) | full-2, `signoff run` | open: lane 0's window close (26 endpoints) and the loop filter's record word (26) |
| Setup, other modes and corners | 0 ns or better | met | full-2, `signoff run` | met |
| Recovery at the slow corner | 0 ns or better | met (full-1: -1.135 ns, 92 endpoints) | full-2, `signoff run` | met |
| Hold, mode func | 0 ns or better at every corner | met at every corner (full-1: -0.063 ns at fast) | full-2, `signoff run` | met |
| Hold, mode shift | 0 ns or better at every corner | -0.0125 ns at slow, -0.064 ns at typical, -0.075 ns at fast, one endpoint at scan_in[0] (full-1: -2.203 ns, 31 endpoints) | full-2, `signoff run` | open |
| Slew, capacitance, fanout | Liberty's limits; output pads at 5 pF within their tables | 11 slew pins and 1 capacitance pin over at slow; 6 and 7 slew pins at typical and fast (full-1: 222 slew pins at slow) | full-2, `signoff run` | open: BIST pins of one context SRAM, the test_mode pad |
| Port budgets, clocks, constraints | SPI 16 ns, sample 9 ns, scan 40% at the pins; registers at ports near the mean | sdc, clocks, constrained, exceptions pass | full-2, `signoff run` | met |
| Routing | Metal1 to Metal5, no router marker, no open or short | no open, short or rule marker; 0 router violations | full-2, `signoff run`; `make layer-check` | met but for the top-layer item, a tool fault (ports on the bond pads read as TopMetal2); `make layer-check` stands in and passes |
| Antennas | none | 0 | full-2, `signoff run` | met |
| Parasitics | every loaded net annotated | all nets | full-2, `signoff run` | met |
| LVS | clean | clean: the one failing item was run eco-1's pending row, already removed from the list (full-1: 27 of 27) | full-2, `signoff run` | met |
| DRC with density, seal ring and fill | clean | PASS, 3 of 3 items, in 2 h 17 min; the 626 Pad.fR markers where the kit's bond pads meet their I/O cells are noted and not counted by the command | full-2, `signoff run --only drc` on the same GDS | met on run full-2's layout |
| Static IR drop at 1.25 times peak | 2% per rail (1.6% at the workload's power) | 0.44% VDD, 0.40% VSS at the workload's power | full-2, `signoff run` | met |
| Supply current density at 1.25 times the workload | within 60% of the LEF limit on every core supply wire and via | worst 80.5% of that limit (Metal1 rail, VDD); vias at most 23.8% (TopVia1); VDD pads west 19.48, east 18.56, north 5.82, south 3.08 and 5.40 mA, 52.33 mA in all | full-2, `make em-check` | met |
| Clock trunks | double width above the leaf buffers | 603 trunk nets; every segment away from a pin at double width; 2,321 pin tapers of at most 3.78 um at default width | full-2, `make trunk-check` | open: the check holds every segment |
| Scan | six chains at 25 MHz | 6 chains of 993 flops, 12,306 bits shifted through the routed netlist | full-2, `make scan-sim` | met |
| Four-state reset | no control output unknown after reset | spi_miso, irq, tmark known in 1,337 samples | full-2, `make xcheck-sim` | met |
| Memory BIST on the final netlist | passes | gatesim 24 of 24 (bench run mbist included) | full-2, `signoff run` | met |
| Equivalence, structure, crossings | pass | pass | full-2, `signoff run` | met |
| Lane throughput `lane_samples_per_cycle` | at least 1.667 | 1.7534 | full-2, `signoff run` (bench) | met |
| Coverage | 90% of lines and branches | passes (99.87% lines, 99.41% branches in the bench run of commit `76773a1`) | `make bench`, CI | met |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 26 of 30, 17 of 20; the same seven survivors | full-2, `signoff run`; CI | met; seven survivors listed |
| Size | about 32,000 logic cells, at most 64,000 | 55,139 cells after synthesis (with scan); 63,872 routed | full-1, full-2 | within the ceiling; over the plan |
| Channels | 15 | 10 (two lanes, chosen by cell count) | *Trial synthesis and lane count* | open |
| Floorplan | square core, 53% start, keep-out a fifth of the core width | 1,477.92 by 1,477.98 um core, 53.9% start, 62.2% routed (cells and macros) | `make place` floorplan check, `make clock-check` | met |

Clock figures of run full-2 at the slow corner (`make clock-check`, the
flow's extraction): core_clk registers on the rising edge 2.196 to 2.585 ns
of insertion, 0.389 ns of skew; smp_clk 1.476 to 1.641 ns, 0.165 ns; spi_sck
0.988 to 1.007 ns, 0.019 ns. The specification gives no skew target, so these
carry no limit.

Open, in order:

- Setup on lane 0's window close: its cells are spread across the whole lane,
  and the worst path crosses it four times with 1.8 ns of wire buffers.
  Global placement is wirelength-driven (timing-driven placement stops in its
  buffering inside the lane fences), so nothing keeps a window close
  together; a trial with timing-driven placement (tdtrial, `runs/full2.rst`)
  still stops with RSZ-2008. Next: keep each lane's correlators and window
  close together by a region or cluster, then repair.
  The loop filter's record-word endpoints (to -0.333 ns) come from the lanes
  across the core.
- Hold in mode shift at scan_in[0]: the flow times chain 0's first flop
  against the sample clock's own tree (1.48 to 1.64 ns of insertion at slow),
  but in mode shift its clock passes the sample clock multiplexer from
  core_clk (2.63 ns).
- Slew on seven BIST pins of lane 1's context SRAM and on the test_mode pad's
  core-side net, which the flow's repair leaves alone because case analysis
  holds it in both modes.
- The last misses by a scripted ECO on the routed database. `make eco`
  (`runs/eco.rst`) repairs in placement rounds against the extracted wires,
  but its routing rounds never converged on thousands of touched nets; for a
  handful of cells it is untried.
- The trunk pin tapers, the lane count against the 15 channels, and design
  review R16 (BIST started inside a frame).
- `make signoff` has run from an empty build folder on this machine only in
  parts: `make final` (placement at commit `6576d23`, the tree and routing at
  `91ff90a`, whose stamps kept the placement), then `make signoff` on that
  build, whose sign-off run was still running.

## RTL freeze

The RTL is frozen at commit `782df83` (the RTL has not changed since). The
outline is a 2,233.98 um square die with the core at 376.32 378.0 1854.24
1855.98 um, 1,477.92 by 1,477.98 um, which gives 53.9% utilization after
synthesis and scan replacement, 60.7% routed in run full-1 and 62.2% in run
full-2. A change to the RTL after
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
database. A clean-clone run of `.ci/run` at commit `8187c93`, with an empty
HOME, passed in 37 minutes, beside the sign-off run of run full-2 on the same
machine; the commits after it change only records and documents.

`make signoff` rebuilds the chip from a clean checkout through the main flow
(synthesis, floorplan, placement, clock trees, global and detailed routing
with antenna repair, final database) to the finished GDS (seal ring, metal
fill and Activ and GatPoly fill), runs `signoff run signoff/gouda_trk.toml
--record`, and then the project's own checks: `scan-sim`, `xcheck-sim`,
`em-check`, `trunk-check`, `clock-check` and `layer-check`. On 14 threads the
flow takes about three hours (placement 32 minutes, the tree 12, global
routing 18, detailed routing 85) and the command's DRC two and a half more,
so it runs outside CI. The timing ECO on a routed database (`make eco`:
`flow/eco.tcl` for the placement rounds, `flow/eco_grt.tcl`,
`flow/eco_freeze.py`, `flow/eco_route.tcl` and `flow/eco_release.py` for the
routing rounds, `flow/eco_splice.py` and `flow/eco_finish.tcl` for the
result) is not part of it; its routing rounds have not converged
(`runs/eco.rst`).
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
