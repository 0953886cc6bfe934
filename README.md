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

The routed chip of run full-18 after its timing ECO: the pad ring, the six
SRAMs with their pins facing their logic, the two lanes, the east column with
the loop filter and SPI, and the empty northeast keep-out. `make readme-picture` writes this copy
from `runs/route.png`.

The specification, the interface, the unit ports, the design review, the power
and integration notes and the release notes are in `doc/`. Run records are in
`runs/`, with one table of all runs in `runs/runs.csv`.

## Status

The design is **not signed off**. The RTL now has the fixes of design review
R17 to R19: each lane queues two dump records, so no record is lost at a frame
boundary at 2 to 4 lanes or with the sample clock up to 4.5% fast;
`FRAME_COUNT` counts a frame ended by `TRK_RESET`; and the carrier error
saturates at +131,071. Each test of `make bench-records` failed when run on
the RTL before these fixes and passes on this RTL, and `make bench` and `make
mutants` pass on it
(17 of 17 bench items; mutants 26 of 30 and 17 of 20 in control logic, the
same seven survivors).

Run full-18 (`runs/full18.rst`) lays this RTL out with the flow of commit
`2862718` (placement to detailed route at commit `04dd6fb`, whose flow files
are the same but for the timing ECO's):

| Item | Result | Stage |
| --- | --- | --- |
| Cells after synthesis with scan | 56,292 | synthesis |
| Start utilization | 55.4% against 53% within two points: a listed miss, since the die is held at the RTL freeze | floorplan check |
| Global placement | kept out of the row-less band above each context SRAM by blockages: 139 cells left in lane 0's band against 320 in run full-17 | placement |
| Scan chains | six of 1,082 and 1,081 flops, each ending on a flop of the core clock's tree | floorplan check |
| Clock tree | 104 registers more than 60 um from their trunk's driver or 150 um from another clock net's got a leaf buffer; setup 0.00 ns in the step's estimate | clock tree |
| Global route | no overflow after 22 extra passes at Metal2 and Metal3 reserves of 0.65 and 0.5; repair to +0.351 ns against a 0.35 ns margin | global route |
| Detailed route | 0 violations, 4,701,174 um | detailed route |
| Setup, mode func, slow corner | -0.2226 ns after the timing ECO (6 of 13,793 endpoints, 0.5262 ns in all); -0.47069 ns (74 endpoints) on the main flow's database before it (`signoff run`) | sign-off |
| Hold | +0.06028 ns worst after the ECO, every corner of both modes (`signoff run`) | sign-off |
| Other sign-off items | DRC 3 of 3, LVS 27 of 27, clocks 13 of 13, crossings 11 of 11, electrical 19 of 19, IR 0.432% (VDD) and 0.379% (VSS), 49.48 mW, bench 17 of 17, gatesim, equivalence, coverage and mutants pass; routing open on the top-layer 'tool:' row only (`signoff run`) | sign-off |
| Own checks | scan-sim, xcheck-sim, em-check (86.8% of the derated limit), clock-check and layer-check pass; trunk-check fails on 301 pin tapers (longest 3.780 um, none narrower elsewhere) | sign-off |

`make signoff` on run full-18's ECO database (commit `2862718`) gives
SIGNOFF FAIL on setup alone: 26 items pass and routing is open on the
'tool:' row. The six endpoints short lie on lane 1's record sender to the
loop filter's `word[10]` (-0.2226 ns) and lane 1's L1 P-code state; the ECO
found no free sites within 10 um to enlarge the sender path's `nand4_1` and
`nor3_2`. `make signoff VARIANT=base` on the main flow's database failed
setup alone too (-0.47069 ns). A trial with run full-17's placement and the
larger global-route reserves routed clean but read -1.401 ns
(`runs/full18.rst`), so the reserves were not what slowed run full-17 (which
failed setup at -1.2525 ns, clock slew and a stale crossing entry,
`runs/full17.rst`). The table below is the sign-off of release 1.0 (run full-15), on the
RTL before R17 to R19. A clean-clone run of `.ci/run` with
an empty HOME at commit `558a458` passed in 21 minutes.

Release 1.0 is commit `782076e` (tag `v1.0`).
Run full-15 (`make signoff` in a fresh clone at commit `b4dff91`, with the main
flow taken from run full-14's build of the same flow) gives `SIGNOFF OPEN
gouda_trk (not signed off): 27 passed; open: routing`, and routing is open only
on the top-layer item, a fault of the command. Of the project's own checks,
trunk-check fails on 245 pin tapers and the rest pass. Every other target is
met but the channel count. The release commit differs from `b4dff91` in the
views' list of SDC files, the pending list's reason texts and documents
(*Gouda-TRK release 1.0*).

| Target | Required | Measured | Run | Commit | Status |
| --- | --- | --- | --- | --- | --- |
| Setup, mode func, slow corner | 0 ns or better at 8.145 ns | +0.154 ns after the timing ECO; -0.330 ns in the window close and -0.524 ns worst before it (`signoff run`) | full-15; full-13 | `b4dff91`; `47842d6` | met |
| Setup, other modes and corners | 0 ns or better | mode func +1.549 ns typical, +1.764 ns fast; mode shift +13.106 ns slow (`signoff run`) | full-15 | `b4dff91` | met |
| Recovery, slow corner | 0 ns or better | +1.219 ns (`signoff run`) | full-15 | `b4dff91` | met |
| Hold, mode func | 0 ns or better at every corner | worst +0.059 ns at fast (`signoff run`) | full-15 | `b4dff91` | met |
| Hold, mode shift | 0 ns or better at every corner | worst +0.048 ns at fast (`signoff run`) | full-15 | `b4dff91` | met |
| Slew, capacitance, fanout | Liberty's limits; output pads at 5 pF within their tables | 0 pins over at every corner in both modes (`signoff run`) | full-15 | `b4dff91` | met |
| Port budgets, clocks, constraints | SPI 16 ns, sample 9 ns, scan 40% at the pins; registers at ports near the mean | sdc, constrained, exceptions and clocks pass; port skew 0.641 ns in mode shift against 1.2 ns (`signoff run`) | full-15 | `b4dff91` | met |
| Routing | Metal1 to Metal5, no router marker, no open or short | 0 of 64,508 nets open, 0 shorts, 0 rule violations (`signoff run`); 64,477 nets, 1,083,537 segments on Metal1 to Metal5 (`make layer-check`) | full-15 | `b4dff91` | met but for the top-layer item, a tool fault (ports on the bond pads read as TopMetal2) |
| Antennas | none | 0 nets (`signoff run`) | full-15 | `b4dff91` | met |
| Parasitics | every loaded net annotated | 3 of 3 items (`signoff run`) | full-15 | `b4dff91` | met |
| LVS | clean | 27 of 27 items, 253,052 instances and 65,146 nets compared (`signoff run`) | full-15 | `b4dff91` | met |
| DRC with density, seal ring and fill | clean | 3 of 3 items, 863 rules (`signoff run`) | full-15 | `b4dff91` | met |
| Static IR drop at 1.25 times peak | 2% per rail (1.6% at the workload's power) | 0.441% (VDD) and 0.367% (VSS) at the workload's power of 50.61 mW (`signoff run`); 0.551% at 1.25 times (`make power-report`) | full-15 | `b4dff91` | met |
| Supply current density at 1.25 times the workload | within 60% of the LEF limit on every core supply wire and via | worst 95.1% of that limit (Metal1 rail, VDD, east core edge); vias at most 24.5% (TopVia1) (`make em-check`) | full-15 | `b4dff91` | met, with 4.9% margin |
| Clock trunks | double width above the leaf buffers | 596 trunk nets, 10,701 segments, every segment away from a pin at double width; 245 pin tapers at default width, at most 4.620 um (`make trunk-check`) | full-15 | `b4dff91` | open (listed, three attempts) |
| Scan | six chains at 25 MHz | 6 chains of 978 flops, 2,021 bits checked a chain through the routed netlist (`make scan-sim`) | full-15 | `b4dff91` | met |
| Four-state reset | no control output unknown after reset | spi_miso, irq and tmark known in 1,337 samples (`make xcheck-sim`) | full-15 | `b4dff91` | met |
| Memory BIST and bench on the final netlist | passes | gatesim 24 of 24, bench runs mbist and bist_frame included (`signoff run`) | full-15 | `b4dff91` | met |
| Equivalence, structure, crossings, RTL match | pass | pass (`signoff run`) | full-15 | `b4dff91` | met |
| Lane throughput `lane_samples_per_cycle` | at least 1.667 | 1.7534 (`signoff run`, bench) | full-15 | `b4dff91` | met |
| Coverage | 90% of lines and branches | 99.87% lines, 99.41% branches (`signoff run`) | full-15 | `b4dff91` | met |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 86.7% and 85.0% caught, seven survivors (`signoff run`) | full-15 | `b4dff91` | met |
| Size | about 44,000 logic cells at two lanes, at most 64,000 cells | 51,661 cells, buffers and ties aside, against 96,000 (`signoff run`); 55,710 after synthesis with scan | full-15 | `b4dff91` | within the ceiling |
| Channels | 15 planned | 10 at the two lanes that trial synthesis chose | synth-l2 | `7dea7ef` | open |
| Floorplan | square core, 53% start, keep-out a fifth of the core width | 1,477.92 by 1,477.98 um core; 62.4% routed, cells and macros (`make clock-check`) | full-15 | `b4dff91` | met |

The open items are these:

- The RTL with the fixes of R17 to R19 is not signed off: run full-18 fails
  setup alone, by 0.2226 ns on six endpoints after its timing ECO (the loop
  filter's `word[10]` behind lane 1's record sender, with a `nand4_1` and a
  `nor3_2` that the ECO found no room to enlarge, and lane 1's L1 P-code
  state). The table below is the previous RTL's.
- The start utilization is 55.4%, outside the floorplan target of 53% within
  two points, and is listed in `flow/floorplan.misses`.

- The top-layer routing item stays a 'tool:' row. The command reads the 31
  ports on the bond pads as TopMetal2 nets, and `make layer-check` stands in.
- `make trunk-check` fails on 245 Metal2 stubs of at most 4.620 um where the
  double-width rule meets a cell pin and no room is left to widen them (3,634
  before the widening step); three attempts are recorded in `runs/trunk.rst`.
  In run full-18 it fails on 301 pin tapers (longest 3.780 um) and nothing
  else. In run full-17 it had also found 72 narrow segments on 12 leaf nets
  that the ECO's delay cells on clock pins made trunks; the ECO now gives such
  nets the double-width rule (commit `2862718`), and run full-18's ECO made
  none.
- Setup is met only after the timing ECO. Before it, sign-off reads lane 0's
  window close at -0.330 ns and lane 1's record sender to the loop filter at
  -0.524 ns; the main flow needs no useful-skew cell any more (506 in run
  full-11), but the window close is still spread along its lane's context
  memory, and the memory between the lanes stays in the plan's floorplan
  (`runs/closure.rst`).
- The worst supply rail carries 95.1% of its derated current limit.
- The release run reused the main flow of run full-14 (same flow, matching
  input hashes) instead of rebuilding it from an empty build folder, and its
  views step ran again at commit `9c8b543` (the release commit but for
  documents and pending reason texts) on the run's database.
- The chip has 10 channels in two lanes against the 15 planned, and seven
  mutants survive (`signoff/pending`).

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
A clean-clone run of `.ci/run` with an empty HOME at commit `558a458` passed
in 21 minutes.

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
