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

The routed chip of run full-18 after the timing ECO of commit `07f98db`: the pad ring, the six
SRAMs with their pins facing their logic, the two lanes, the east column with
the loop filter and SPI, and the empty northeast keep-out. `make readme-picture` writes this copy
from `runs/route.png`.

The specification, the interface, the unit ports, the design review, the power
and integration notes and the release notes are in `doc/`. Run records are in
`runs/`, with one table of all runs in `runs/runs.csv`.

## Status

`make signoff` on run full-18's database after the timing ECO of commit
`07f98db` gives `SIGNOFF OPEN gouda_trk (not signed off): 27 passed; open:
routing`, and routing is open only on its top-layer item, a fault of the
command (the 'tool:' row of `signoff/pending`). Every other item of `signoff
run` passes, setup at +0.107105 ns and hold at +0.087185 ns. Only SIGNOFF PASS
counts as signed off, so the design is **not signed off**. Of the project's
own checks, trunk-check fails on 307 pin tapers and the rest pass. The
targets not met are the channel count, the start utilization and the double
width of the clock trunks at those pin tapers, each listed below.

The RTL has the fixes of design review R17 to R19: each lane queues two dump
records, so no record is lost at a frame boundary at 2 to 4 lanes or with the
sample clock up to 4.5% fast; `FRAME_COUNT` counts a frame ended by
`TRK_RESET`; and the carrier error saturates at +131,071. Each test of `make
bench-records` failed when run on the RTL before these fixes and passes on
this RTL, and `make bench` and `make mutants` pass on it (17 of 17 bench
items; mutants 26 of 30 and 17 of 20 in control logic, the same seven
survivors).

Run full-18 (`runs/full18.rst`) lays this RTL out with the flow of commit
`2862718` (placement to detailed route at commit `04dd6fb`) and the timing
ECO of commit `07f98db`. Apart from the ECO's scripts, the flow's files are
the same at the three commits, so `make signoff` at `07f98db` rebuilds this
layout.

| Item | Result | Stage |
| --- | --- | --- |
| Cells after synthesis with scan | 56,292 | synthesis |
| Start utilization | 55.4% against 53% within two points: a listed miss, since the die is held at the RTL freeze | floorplan check |
| Global placement | kept out of the row-less band above each context SRAM by blockages: 139 cells left in lane 0's band against 320 in run full-17 | placement |
| Scan chains | six of 1,082 and 1,081 flops, each ending on a flop of the core clock's tree | floorplan check |
| Clock tree | 104 registers more than 60 um from their trunk's driver or 150 um from another clock net's got a leaf buffer; setup 0.00 ns in the step's estimate | clock tree |
| Global route | no overflow after 22 extra passes at Metal2 and Metal3 reserves of 0.65 and 0.5; repair to +0.351 ns against a 0.35 ns margin | global route |
| Detailed route | 0 violations, 4,701,174 um | detailed route |
| Main flow's database | setup -0.47069 ns on 74 endpoints, hold +0.0298 ns; every other item as after the ECO (`make signoff VARIANT=base`) | sign-off |
| Timing ECO | 151 resize steps and 4 setup buffers in free sites within 10 um, 5 useful-skew cells on registers still short, 1 hold cell in mode shift; every signal net routed again in 1:18:49 at 14 threads, 0 violations, 4,701,893 um | timing ECO |
| Sign-off of the ECO's database | SIGNOFF OPEN: 27 passed, routing open on the 'tool:' row only (`signoff run`) | sign-off |

| Target | Required | Measured | Status |
| --- | --- | --- | --- |
| Setup, mode func, slow corner | 0 ns or better at 8.145 ns | +0.107105 ns after the timing ECO (the loop filter's `word[15]`); -0.47069 ns on 74 endpoints before it (`signoff run`) | met |
| Setup, other modes and corners | 0 ns or better | mode func +1.561 ns typical, +1.770 ns fast; mode shift +13.007 ns slow (`signoff run`) | met |
| Recovery, slow corner | 0 ns or better | +1.250 ns (`signoff run`) | met |
| Hold, both modes | 0 ns or better at every corner | worst +0.087185 ns at fast in both modes (`signoff run`) | met |
| Slew, capacitance, fanout | Liberty's limits; output pads at 5 pF within their tables | 0 pins over at every corner in both modes, electrical 19 of 19 (`signoff run`) | met |
| Port budgets, clocks, constraints | SPI 16 ns, sample 9 ns, scan 40% at the pins; registers at ports near the mean | sdc, constrained, exceptions and clocks pass; clock slew 84.2 ps against 150 ps; port skew 0.612 ns in mode shift against 1.2 ns (`signoff run`) | met |
| Routing | Metal1 to Metal5, no router marker, no open or short | 0 of 66,386 nets open, 0 shorts, 0 rule violations (`signoff run`); 66,355 nets, 1,149,323 segments on Metal1 to Metal5 (`make layer-check`) | met but for the top-layer item, a tool fault (ports on the bond pads read as TopMetal2) |
| Antennas | none | 0 nets (`signoff run`) | met |
| Parasitics | every loaded net annotated | 3 of 3 items (`signoff run`) | met |
| LVS | clean | 27 of 27 items, 227,397 instances, 67,211 nets and 35 ports compared (`signoff run`) | met |
| DRC with density, seal ring and fill | clean | 3 of 3 items, 863 rules (`signoff run`) | met |
| Static IR drop at 1.25 times peak | 2% per rail (1.6% at the workload's power) | 0.432% (VDD) and 0.379% (VSS) at the workload's power of 49.49 mW (`signoff run`); 0.541% and 0.474% at 1.25 times (`make power-report`) | met |
| Supply current density at 1.25 times the workload | within 60% of the LEF limit on every core supply wire and via | worst 86.9% of that limit (Metal1 rail, VDD, east core edge); vias at most 23.5% (TopVia1) (`make em-check`) | met, with 13.1% margin |
| Clock trunks | double width above the leaf buffers | 618 trunk nets, 13,064 segments, every segment away from a pin at double width; 307 pin tapers at default width, at most 3.780 um (`make trunk-check`) | open (listed, three attempts) |
| Scan | six chains at 25 MHz | 6 chains of 1,082 and 1,081 flops, 13,379 bits checked through the routed netlist (`make scan-sim`) | met |
| Four-state reset | no control output unknown after reset | spi_miso, irq and tmark known in 1,337 samples (`make xcheck-sim`) | met |
| Memory BIST and bench on the final netlist | passes | gatesim 24 of 24, bench 17 of 17 (`signoff run`) | met |
| Equivalence, structure, crossings, RTL match | pass | pass, crossings 11 of 11 (`signoff run`) | met |
| Lane throughput `lane_samples_per_cycle` | at least 1.667 | 1.7534 (`signoff run`, bench) | met |
| Coverage | 90% of lines and branches | 99.87% lines, 99.41% branches (`signoff run`) | met |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 86.7% and 85.0% caught, seven survivors (`signoff run`) | met |
| Size | about 44,000 logic cells at two lanes, at most 64,000 cells | 52,225 logic cells and 56,268 synthesis cells as `signoff run` counts them | within the ceiling |
| Channels | 15 planned | 10 at the two lanes that trial synthesis chose (run synth-l2, commit `7dea7ef`) | open |
| Floorplan | square core, 53% start, keep-out a fifth of the core width | 1,477.92 by 1,477.98 um core; 55.4% at the start; 65.4% of the free core area in cells once routed (`make clock-check`) | start utilization a listed miss |

Every figure of the second table is from run full-18's sign-off of the ECO's
database (`make signoff NUM_CORES=12 SIGNOFF_CORES=12 GDS_THREADS=12` at
commit `07f98db`, signoff 1.6d), but the setup before the ECO, from `make
signoff VARIANT=base` on the main flow's database at commit `2862718`, and
the channel count.

The open items are these:

- The top-layer routing item stays a 'tool:' row. The command reads the 31
  ports on the bond pads as TopMetal2 nets, and `make layer-check` stands in;
  it was tried again on this run with the same result.
- `make trunk-check` fails on 307 Metal2 stubs of at most 3.780 um where the
  double-width rule meets a cell pin and no room is left to widen them; three
  attempts are recorded in `runs/trunk.rst`.
- The start utilization is 55.4%, outside the floorplan target of 53% within
  two points, and is listed in `flow/floorplan.misses`.
- Setup is met only after the timing ECO, which changes 124 cells of the
  routed database (151 resize steps, 4 setup buffers and 5 skew cells in mode
  func, 1 delay cell in mode shift) and routes every signal net again: the
  main flow's own database misses by 0.47069 ns on 74 endpoints (lane 1's
  context store, lane 0's context SRAM inputs, the loop filter's `word`
  register and lane 1's P-code state). Five registers (the loop filter's
  `word[10]` and four bits of lane 1's L1 P-code state) are clocked about
  0.21 ns late by a delay cell each.
- The worst supply rail carries 86.9% of its derated current limit.
- The chip has 10 channels in two lanes against the 15 planned, and seven
  mutants survive (`signoff/pending`).

Release 1.0 is commit `782076e` (tag `v1.0`), on the RTL before R17 to R19:
run full-15 gave `SIGNOFF OPEN` with 27 passed and routing open on the same
'tool:' row (*Gouda-TRK release 1.0*).

The outline is a 2,233.98 um square die with the core at 376.32 378.0 1854.24
1855.98 um. The RTL is frozen at commit `782df83`; since then it has the fixes
of design review R16 to R19 and the window close's registered compare, which
`make close-proof` proves equal to the frozen RTL.

## Tools

| Tool | Use |
| --- | --- |
| `signoff` | the project's sign-off; only SIGNOFF PASS counts as signed off |
| OpenROAD-flow-scripts, OpenROAD, OpenSTA, Yosys with read_slang | synthesis, physical design and the hand-off views |
| KLayout with its Python module | GDS merge, seal ring, fill, the GDS read-back and the README picture |
| Verilator 5 | lint, unit benches and the chip testbench |
| Icarus Verilog | scan shift and four-state simulations of the netlist |
| SymbiYosys with Yices 2 | the window close's equivalence proof |
| Python 3 with numpy | reference model, test vectors and reports |
| IHP SG13G2 kit in `$PDK_ROOT` | cells, pads, SRAMs and rules |

## Building and testing

CI runs `.ci/run`, which calls the test command:

    make ci

It elaborates the chip at 2, 3 and 4 lanes, runs the reference model's self
test, proves the window close's registered compare equal to the frozen RTL's
(and shows that proof failing on a wrong compare), runs `signoff run` on the
lock, design, bench and coverage items and the mutation check, runs the record
queue, frame count and carrier error tests at four lanes and two (`make
bench-records`), takes the chip
through synthesis, floorplan and placement, holds the placed design to the
floorplan and scan targets (and shows that check failing on wrong settings and
on broken scan chains), and runs `signoff run --early` on the placed database.
A clean-clone run of `.ci/run` with an empty HOME at commit `901abc9` passed
in 22 minutes.

Sign-off runs outside CI, because it takes about three hours on 12 threads:

    make signoff

It rebuilds the chip through the main flow, the timing ECO on the main flow's
routed database (`make eco`) and the finished GDS (seal ring, metal fill,
Activ and GatPoly fill). It then runs `signoff run` with `--record` on the
ECO's database, the project's own checks (`scan-sim`, `xcheck-sim`,
`em-check`, `trunk-check`, `clock-check`, `layer-check`), the power report
(`make power-report`, `build/power/power_report.txt`) and the hand-off views
(`make views`, in `build/views`): the filled GDS with its seal ring, the LEF
abstract, Liberty models of mode func at the slow, typical and fast corners,
the final netlist, the SPEF of each corner and the signed SDC of each mode,
each read back by the tool that consumes it. `make integration-tables` writes
the pad and keep-out tables of the integration notes from the signed database.

You can see the own checks fail on bad inputs with `make test-netsim`, `make
test-layout-checks`, `make test-layer-check` and `make test-check-floorplan`.
The stages can be run one at a time with `make synth`, `floorplan`, `place`,
`cts`, `grt`, `route`, `final`, `eco` and `gds-finish`, and the checks with
`make lint`, `bench` and `mutants`. Build results go to `build/`, which you can
make a link to a folder outside the checkout. Each stage is redone when the
content of its inputs changes.
