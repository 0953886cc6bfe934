# Gouda-TRK

Gouda-TRK is an L2 semi-codeless P(Y) tracking chip for geodetic reference
receivers, on IHP SG13G2 at a 122.76 MHz core clock in a 49-pad frame. It
captures 2-bit I/Q samples of L1 and L2 at 40.92 MS/s, correlates them against
locally generated P code in time-shared lanes of five channels, estimates the
W chip from the L1 prompt correlation, strips it from the L2 correlations and
closes the L2 carrier and code loops with L1 aiding from the host. The host
controls the chip and reads one measurement page per epoch over SPI. Two lanes
are built, so the chip tracks 10 channels.

![Routed layout](runs/route_small.png)

The routed chip of run full-10 after its timing ECO: the pad ring, the six
SRAMs with their pins facing their logic, the two lanes, the east column with
the loop filter and SPI, and the empty northeast keep-out. `make
readme-picture` writes this copy from `runs/route.png`.

The specification, the interface, the unit ports and the design review are in
`doc/`. Run records are in `runs/`, with one table of all runs in
`runs/runs.csv` and earlier figures in `runs/history.rst`.

## Status

The design is **not signed off**. The latest `signoff run` (run full-11, one
`make signoff` from a clean clone at commit `487d0d4`) gives `SIGNOFF OPEN
gouda_trk (not signed off): 27 passed; open: routing`, and routing is open
only on the top-layer item, a fault of the command. The project's own clock
trunk check fails on pin tapers. Every other target is met.

| Target | Required | Measured | Run | Commit | Status |
| --- | --- | --- | --- | --- | --- |
| Setup, mode func, slow corner | 0 ns or better at 8.145 ns | +0.089 ns after the timing ECO (`signoff run`) | full-11 | `487d0d4` | met |
| Setup, other modes and corners | 0 ns or better | mode func +1.578 ns typical, +1.780 ns fast; mode shift +13.132 ns slow (`signoff run`) | full-11 | `487d0d4` | met |
| Recovery, slow corner | 0 ns or better | +1.274 ns (`signoff run`) | full-11 | `487d0d4` | met |
| Hold, mode func | 0 ns or better at every corner | worst +0.086 ns at fast (`signoff run`) | full-11 | `487d0d4` | met |
| Hold, mode shift | 0 ns or better at every corner | worst +0.069 ns at fast (`signoff run`) | full-11 | `487d0d4` | met |
| Slew, capacitance, fanout | Liberty's limits; output pads at 5 pF within their tables | met at every corner in both modes (`signoff run`) | full-11 | `487d0d4` | met |
| Port budgets, clocks, constraints | SPI 16 ns, sample 9 ns, scan 40% at the pins; registers at ports near the mean | sdc, constrained, exceptions and clocks pass; port skew 0.970 ns in mode shift against 1.2 ns (`signoff run`) | full-11 | `487d0d4` | met |
| Routing | Metal1 to Metal5, no router marker, no open or short | no open, short or rule marker, 0 router violations (`signoff run`); 64,834 nets, 1,081,654 segments on Metal1 to Metal5 (`make layer-check`) | full-11 | `487d0d4` | met but for the top-layer item, a tool fault (ports on the bond pads read as TopMetal2) |
| Antennas | none | 0 (`signoff run` and the kit's deck); nothing found by a stricter copy of the deck (protection through a diode only) | full-11; the stricter deck on full-10's GDS | `487d0d4`; `53756aa` | met |
| Parasitics | every loaded net annotated | all nets (`signoff run`) | full-4 | `e3d76cd` | met |
| LVS | clean | 27 of 27 items (`signoff run`) | full-11 | `487d0d4` | met |
| DRC with density, seal ring and fill | clean | 3 of 3 items, 0 violations (`signoff run`) | full-11 | `487d0d4` | met |
| Static IR drop at 1.25 times peak | 2% per rail (1.6% at the workload's power) | 0.44% at the workload's power of 51.57 mW (`signoff run`) | full-11 | `487d0d4` | met |
| Supply current density at 1.25 times the workload | within 60% of the LEF limit on every core supply wire and via | worst 81.2% of that limit (Metal1 rail, VDD); vias at most 24.1% (TopVia1) (`make em-check`) | full-11 | `487d0d4` | met |
| Clock trunks | double width above the leaf buffers | 848 trunk nets, 13,401 segments, every segment away from a pin at double width; 3,634 pin tapers at default width, at most 3.780 um (`make trunk-check`) | full-11 | `487d0d4` | open |
| Scan | six chains at 25 MHz | 6 chains of 993 flops, 2,051 bits checked a chain through the routed netlist (`make scan-sim`) | full-11 | `487d0d4` | met |
| Four-state reset | no control output unknown after reset | spi_miso, irq and tmark known in 1,337 samples (`make xcheck-sim`) | full-11 | `487d0d4` | met |
| Memory BIST on the final netlist | passes | gatesim 24 of 24, bench run mbist included (`signoff run`) | full-11 | `487d0d4` | met |
| Equivalence, structure, crossings, RTL match | pass | pass (`signoff run`) | full-11 | `487d0d4` | met |
| Lane throughput `lane_samples_per_cycle` | at least 1.667 | 1.7534 (`signoff run`, bench) | full-11 | `487d0d4` | met |
| Coverage | 90% of lines and branches | 99.87% lines, 99.41% branches (`signoff run`) | full-11 | `487d0d4` | met |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 86.7% and 85.0% caught, seven survivors (`signoff run`) | full-11 | `487d0d4` | met |
| Size | about 44,000 logic cells at two lanes, at most 64,000 cells | 55,139 cells after synthesis with scan (`signoff run`); 64,203 routed, fillers left out (`make clock-check`) | full-4 | `e3d76cd` | within the ceiling |
| Channels | 15 planned | 10 at the two lanes that trial synthesis chose | synth-l2 | `7dea7ef` | open |
| Floorplan | square core, 53% start, keep-out a fifth of the core width | 1,477.92 by 1,477.98 um core, 53.9% start (`make place`); 63.25% routed, cells and macros (`signoff run`) | full-4; full-11 | `e3d76cd`; `487d0d4` | met |

The open items are these:

- The top-layer routing item stays a 'tool:' row. The command reads the 31
  ports on the bond pads as TopMetal2 nets, and `make layer-check` stands in.
- `make trunk-check` fails on 3,634 Metal2 stubs of at most 3.780 um where
  the double-width rule meets a cell pin. The router's switch for tapers is
  not in this OpenROAD build.
- The window close meets setup only after the timing ECO, by 0.089 ns.
  Without it, sign-off reads lane 0's window close 0.45 ns short, because
  wirelength-driven placement spreads it along its lane's context memory.
- The fix of design review R16 (BIST started inside a frame) is kept as
  `runs/full12_r16.patch` and has not yet routed (`runs/full12.rst`). Until
  it does, the interface document gives the host's workaround.
- The chip has 10 channels in two lanes against the 15 planned, and seven
  mutants survive.

The RTL is frozen at commit `782df83`. The outline is a 2,233.98 um square
die with the core at 376.32 378.0 1854.24 1855.98 um. A change to the RTL
after the freeze needs a reason from a report, a review or a failing test.

## Tools

| Tool | Use |
| --- | --- |
| `signoff` | the project's sign-off; only SIGNOFF PASS counts as signed off |
| OpenROAD-flow-scripts, OpenROAD, Yosys with read_slang | synthesis and physical design |
| KLayout with its Python module | GDS merge, seal ring, fill and the README picture |
| Verilator 5 | lint, unit benches and the chip testbench |
| Icarus Verilog | scan shift and four-state simulations of the netlist |
| Python 3 with numpy | reference model and test vectors |
| IHP SG13G2 kit in `$PDK_ROOT` | cells, pads, SRAMs and rules |

## Building and testing

CI runs `.ci/run`, which calls the test command:

    make ci

It elaborates the chip at 2, 3 and 4 lanes, runs the reference model's self
test, proves the window close's registered compare equal to the frozen RTL's
(and shows that proof failing on a wrong compare), runs `signoff run` on the
lock, design, bench and coverage items and the mutation check, takes the chip
through synthesis, floorplan and placement, holds the placed design to the
floorplan and scan targets (and shows that check failing on wrong settings and
on a placed database with broken scan chains), and runs `signoff run --early`
on the placed database. The scan part traces each of the six chains from its
`scan_in` pad to its `scan_out` pad and fails on a broken chain, lengths more
than one flop apart, a chain that ends on a synchronizer's first stage, or a
scan flop on no chain. A
clean-clone run of `.ci/run` at commit `86cddb5` passed in 16 minutes.

Sign-off runs outside CI, because it takes about three hours (2 h 57 min on
12 threads in run full-11):

    make signoff

It rebuilds the chip from a clean checkout through the main flow, the timing
ECO on the main flow's routed database (`make eco`) and the finished GDS (seal
ring, metal fill, Activ and GatPoly fill). It then runs `signoff run` with
`--record` on the ECO's database and the project's own checks: `scan-sim`,
`xcheck-sim`, `em-check`, `trunk-check`, `clock-check` and `layer-check`.
`make signoff VARIANT=base` signs the main flow's database instead.

You can see the own checks fail on bad inputs with `make test-netsim`, `make
test-layout-checks`, `make test-layer-check` and `make
test-check-floorplan`. The stages can be run one at a time with `make synth`,
`floorplan`, `place`, `cts`, `grt`, `route`, `final`, `eco` and `gds-finish`,
and the checks with `make lint`, `bench` and `mutants`. Build results go to
`build/`, which you can make a link to a folder outside the checkout.
