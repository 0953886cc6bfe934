# Gouda-TRK

Gouda-TRK is an L2 semi-codeless P(Y) tracking chip for geodetic reference
receivers, on IHP SG13G2 at a 122.76 MHz core clock in a 49-pad frame. It
captures 2-bit I/Q samples of L1 and L2 at 40.92 MS/s, correlates them against
locally generated P code in time-shared lanes of five channels, estimates the
W chip from the L1 prompt correlation, strips it from the L2 correlations and
closes the L2 carrier and code loops with L1 aiding from the host. The host
controls the chip and reads one measurement page per epoch over SPI.

![Routed layout](runs/route.png)

The routed chip from run full-7 (RTL of commit `782df83`, flow of `63f8800`;
the flow's final routing image): the pad ring, the six SRAMs with their pins
facing their logic, the two lanes, the east column with the loop filter and
SPI, and the empty northeast keep-out.

The documents are in `doc/`: the specification, the interface (ports,
registers, SPI, resets, pages), the unit ports and the design review. Run
records are in `runs/`, with one table of all runs in `runs/runs.csv`.

## Status

The design is **not signed off**.

The latest `signoff run` is on run full-7 (flow of commit `63f8800`, RTL of
the freeze at `782df83`), made by `make signoff NUM_CORES=14 SIGNOFF_CORES=14
GDS_THREADS=14` on 2026-12-22 on a copy of the build folder of runs full-4 to
full-6 through placement, whose stamps held (run full-4 had rebuilt that
placement from an empty build folder with `make place NUM_CORES=12`). Every
item but one passes or stands under a pending row: setup in mode func at the
slow corner misses by 0.450 ns on 9 endpoints (TNS -1.549 ns), and the
top-layer item is a tool fault. Its verdict was `SIGNOFF FAIL gouda_trk (not signed off): 26 passed; failed: slack, electrical; open: routing`; slack and electrical failed only on four pending rows of run full-6 (hold and capacitance) that had nothing left to cover. The rows are removed, and `signoff run --only slack,electrical` on the same database then reads slack OPEN (35 of 36) and electrical PASS (19 of 19). The records are
`runs/full7.rst` and `runs/full6.rst`; earlier runs are in `runs/full5.rst`,
`runs/full4.rst`, `runs/full3.rst` and `runs/full2.rst`, the failing items
stand in `signoff/pending` with figures and causes, and the per-run figures
are in `runs/runs.csv`.

Runs full-6 and full-7 followed run full-5's diagnosis. Sign-off's
extraction read the paths that missed 0.49 to 0.66 ns slower than the flow's
placement estimate, and run full-5's global-route repair had closed to
+0.001 ns on its own estimate where sign-off read -0.360 ns, so the repairs
after the tree and after global routing work to 0.35 ns of setup slack. That
mended the loop filter, P-code generators, NCOs and context inputs. The
useful skew on the window close (`flow/skew.tcl`) is capped at the mean
register clock arrival plus 1.1 ns, for mode shift's port-skew limit of
1.2 ns, and aims at 1.0 ns of estimated slack, since sign-off reads that
logic 0.6 to 0.95 ns below the estimate (run full-6). The hold repair after
the skew keeps 0.12 ns, and SRAM pins are buffered from a reach of 100 um.
What misses is lane 0's window close, at the skew's two limits (the
port-skew cap and the slack of the paths the registers launch), one loop
filter word and one context input. The table names each figure's run.

The setup miss comes from placement. On run full-2's final database the
placement estimate reads the worst path within 25 ps of sign-off, while the
flow's global-route estimate had read it 0.9 ns light; no repair after the
tree mended the spread window close. Timing-driven placement of the same
netlist (run full-3) met setup through the clock tree (-0.01 ns, TNS
-0.08 ns, against -1.15 ns), but its global route did not converge: nets with
every pin on one side of a context memory's east end are routed through the
memory in the global router's eyes. That flow is on branch `td-place`; a
region for each window close (trial close-region-2, branch `close-region`)
scattered the lanes; neither is on the main line.

| Target | Required | Measured | Run | Status |
| --- | --- | --- | --- | --- |
| Setup at the slow corner, mode func | 0 ns or better at 8.145 ns | -0.450 ns, 9 of 12,731 endpoints, -1.549 ns in all (full-6: -0.605 ns, 33, -9.55 ns; full-5: -0.360 ns, 93, -11.78 ns; full-4: -1.159 ns, 111) | full-7, `signoff run` | open: lane 0's window close (7 endpoints, worst `integrators[9]`), the loop filter's `word[16]` (-0.137 ns), lane 1's `store_data[31]` (-0.035 ns) |
| Setup, other modes and corners | 0 ns or better | met (scan inputs +0.550 ns in mode func in run full-5) | full-7, `signoff run` | met |
| Recovery at the slow corner | 0 ns or better | +1.289 ns (full-1: -1.135 ns, 92 endpoints) | full-4, `signoff run` | met |
| Hold, mode func | 0 ns or better at every corner | met, worst +0.085 ns at fast (full-6: -0.017 ns at one skewed register) | full-7, `signoff run` | met |
| Hold, mode shift | 0 ns or better at every corner | met, worst +0.076 ns at fast (full-6: -0.017 ns; full-1: -2.203 ns) | full-7, `signoff run` | met |
| Slew, capacitance, fanout | Liberty's limits; output pads at 5 pF within their tables | no pin over a limit, 19 of 19 items (full-6: one SRAM output at 67.03 fF against 64) | full-7, `signoff run` | met |
| Port budgets, clocks, constraints | SPI 16 ns, sample 9 ns, scan 40% at the pins; registers at ports near the mean | sdc, constrained, exceptions and clocks pass; in mode shift at slow the skewed window-close registers stand at most 0.971 ns past the mean (full-5: 1.828 ns) | full-7, `signoff run` | met |
| Routing | Metal1 to Metal5, no router marker, no open or short | no open, short or rule marker; 0 router violations | full-4, `signoff run`; `make layer-check` | met but for the top-layer item, a tool fault (ports on the bond pads read as TopMetal2), tried again on full-4 and unchanged; `make layer-check` stands in and passes (63,620 nets, 1,067,259 segments on Metal1 to Metal5) |
| Antennas | none | 0 by the command and by the kit's deck; a stricter copy of the deck (protection through a diode only) finds three gates over the ratio of 200 in run full-4's filled GDS: 216.1 and 209.3 behind pins inside the L1 sample buffer memory, 200.3 in lane 1 at the core's west edge (full-2: 214.6 and 200.3) | full-4, `signoff run`; the stricter deck on full-4's GDS, 25 min on four threads | met; the three gates listed as a weakness |
| Parasitics | every loaded net annotated | all nets | full-4, `signoff run` | met |
| LVS | clean | clean, 27 of 27 items | full-7, full-6, full-5, `signoff run` | met |
| DRC with density, seal ring and fill | clean | PASS, 3 of 3 items, 0 violations, in 60 min (full-6: the same in 67 min); the 626 Pad.fR markers where the kit's bond pads meet their I/O cells are noted and not counted by the command | full-7, `signoff run` | met |
| Static IR drop at 1.25 times peak | 2% per rail (1.6% at the workload's power) | 0.44% VDD, 0.40% VSS at the workload's power | full-4, `signoff run` | met |
| Supply current density at 1.25 times the workload | within 60% of the LEF limit on every core supply wire and via | worst 81.2% of that limit (Metal1 rail, VDD; full-4: 80.6%); vias at most 23.8% (TopVia1); 52.37 mA through the five VDD pads | full-7 for the worst wire, full-4 for the vias and pads, `make em-check` | met |
| Clock trunks | double width above the leaf buffers | 848 trunk nets (the nets from leaf buffers to skew delay cells count as trunks), 13,615 segments; every segment away from a pin at double width; 3,661 pin tapers at default width, at most 3.78 um (full-6: 617 nets, 2,406 tapers) | full-7, `make trunk-check` | open: the check holds every segment |
| Scan | six chains at 25 MHz | 6 chains of 993 flops, 12,306 bits shifted through the routed netlist | full-7, `make scan-sim` | met |
| Four-state reset | no control output unknown after reset | spi_miso, irq, tmark known in 1,337 samples | full-7, `make xcheck-sim` | met |
| Memory BIST on the final netlist | passes | gatesim 24 of 24 (bench run mbist included) | full-7, `signoff run` | met |
| Equivalence, structure, crossings, RTL match | pass | pass | full-4, `signoff run` | met |
| Lane throughput `lane_samples_per_cycle` | at least 1.667 | 1.7534 | full-4, `signoff run` (bench) | met |
| Coverage | 90% of lines and branches | passes (99.87% lines, 99.41% branches in the bench run of commit `76773a1`) | `make bench`, CI | met |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | passes; the same seven survivors | full-4, `signoff run`; CI | met; seven survivors listed |
| Size | about 32,000 logic cells, at most 64,000 | 55,139 cells after synthesis (with scan); 64,203 routed, fillers left out | full-4, `signoff run`; `make clock-check` | within the ceiling; over the plan |
| Channels | 15 | 10 (two lanes, chosen by cell count) | *Trial synthesis and lane count* | open |
| Floorplan | square core, 53% start, keep-out a fifth of the core width | 1,477.92 by 1,477.98 um core, 53.9% start, 62.4% routed (cells and macros) | full-4, `make place` floorplan check, `make clock-check` | met |

Clock figures of run full-4 at the slow corner (`make clock-check`, the
flow's extraction): core_clk registers on the rising edge 2.168 to 2.595 ns
of insertion, 0.427 ns of skew; smp_clk 1.520 to 1.685 ns, 0.164 ns; spi_sck
0.958 to 0.976 ns, 0.018 ns. The specification gives no skew target, so these
carry no limit.

Open, in order:

- Setup in mode func at slow: -0.450 ns, 9 endpoints in run full-7, 7 of
  them lane 0's window close. Its ripple is spread along its lane's context
  memory by wirelength-driven placement, and sign-off reads it 0.6 to 0.95 ns
  slower than the flow's estimate. The useful skew that covers most of it
  stops at two limits: `integrators[9]`, `[14]` and `[7]` at the port-skew
  cap (the smallest delay cell does not fit in the 0.12 ns left below it) and
  `integrators[8]`, `[12]` and `[11]` at the slack of the paths they launch.
  Next: a finer delay step at the cap, then a placement that keeps each
  window close compact and still routes.
  Timing-driven placement (run full-3, branch `td-place`) meets setup through
  the clock tree; its global route leaves 170 to 560 gcells overflowing,
  inside the context memories, which nets with every pin west of a memory's
  east end cross in the global router's eyes (310 such nets on lane 1's
  memory against 217 in run full-2, 32 of them the SPI bridge's). A region
  for each window close inside its lane (trial close-region-2) stopped
  legalization, or with a 1,000 um reach scattered the lanes (placement WNS
  -6.15 ns). Timing-driven placement inside the fences stops with RSZ-2008
  even when the placer keeps none of its repair (trial td-virtual).
- The last misses by a scripted ECO on the routed database. `make eco`
  (`runs/eco.rst`) repairs in placement rounds against the extracted wires,
  but its routing rounds never converged on thousands of touched nets; for a
  handful of cells it is untried.
- Three gates over the antenna ratio of 200 in a stricter copy of the kit's
  deck on run full-4's GDS (216.1 and 209.3 inside the L1 sample buffer
  memory, 200.3 in lane 1), which the command and the kit's deck pass.
- The trunk pin tapers, the lane count against the 15 channels, and design
  review R16 (BIST started inside a frame).
- `make signoff` has run from an empty build folder in two invocations
  (placement on 12 threads, the rest on 14, run full-4), and runs full-5 to
  full-7 from that placement; it has not been run as one invocation from a
  clean checkout.

## RTL freeze

The RTL is frozen at commit `782df83` (the RTL has not changed since). The
outline is a 2,233.98 um square die with the core at 376.32 378.0 1854.24
1855.98 um, 1,477.92 by 1,477.98 um, which gives 53.9% utilization after
synthesis and scan replacement, 60.7% routed in run full-1, 62.2% in run
full-2 and 62.4% in run full-4. A change to the RTL after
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
database. A clean-clone run of `.ci/run` at commit `cb42a27`, with an empty HOME, on
this machine on 2026-12-22, passed in 17 minutes (exit code 0); the flow
commits after it change the clock-tree and global-route stages, which CI
does not run.

`make signoff` rebuilds the chip from a clean checkout through the main flow
(synthesis, floorplan, placement, clock trees, global and detailed routing
with antenna repair, final database) to the finished GDS (seal ring, metal
fill and Activ and GatPoly fill), runs `signoff run signoff/gouda_trk.toml
--record`, and then the project's own checks: `scan-sim`, `xcheck-sim`,
`em-check`, `trunk-check`, `clock-check` and `layer-check`. In run full-4
synthesis through placement took 17 minutes on 12 threads, and the rest, to
the end of the own checks, 2 h 16 min on 14 threads (detailed routing 35
minutes, the command 72, its DRC 64 of them), so it runs outside CI. The timing ECO on a routed database (`make eco`:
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
