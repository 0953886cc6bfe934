# Gouda-TRK

Gouda-TRK is an L2 semi-codeless P(Y) tracking chip for geodetic reference
receivers, on IHP SG13G2 at a 122.76 MHz core clock in a 49-pad frame. It
captures 2-bit I/Q samples of L1 and L2 at 40.92 MS/s, correlates them against
locally generated P code in time-shared lanes of five channels, estimates the
W chip from the L1 prompt correlation, strips it from the L2 correlations and
closes the L2 carrier and code loops with L1 aiding from the host. The host
controls the chip and reads one measurement page per epoch over SPI.

![Placed layout](runs/place.png)

The placed chip from run place-rebuffer (commit `b206963`): pads, the TopMetal grid, the six SRAMs with their pins facing their logic, the two lane slabs and the northeast keep-out.

The documents are in `doc/`: the specification, the interface (ports,
registers, SPI, resets, pages), the unit ports and the design review.

## Targets and results

Figures come from commit `b206963` unless a row says otherwise. The design is
**not signed off**: no routed database exists yet, so `signoff run` has judged
only the lock, the design description and the testbench (SIGNOFF PARTIAL).

| Target | Required | Measured | Run | Status |
| --- | --- | --- | --- | --- |
| Core clock, setup at the slow corner after placement | within 5% of 8.145 ns (-0.41 ns) | -0.29 ns WNS, -0.66 ns TNS, ideal clocks, placement parasitics | run place-rebuffer in *Placement on the designed floorplan* | met at placement; sign-off timing not run |
| Lane throughput `lane_samples_per_cycle` | at least 1.667 | 1.7534 | `make bench` (commit `9f77e0e`) | met |
| Testbench, 12 runs incl. review findings R1 to R10, R12 to R15 | all pass | 12 of 12 pass | `make bench` | met |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 25 of 30, 17 of 20 | `make mutants` (commit `9f77e0e`) | open: five survivors listed in `tb/pending` |
| Size | about 32,000 logic cells, at most 64,000 | 44,293 logic cells at two lanes (61,462 at three) | *Trial synthesis and lane count* (commit `7dea7ef`) | 38% over the plan with the nearest lane count |
| Channels | 15 | 10 (two lanes, chosen by cell count) | *Trial synthesis and lane count* | open: three lanes give 15 channels at 61,462 cells |
| Floorplan | square core, 53% start, keep-out a fifth of the core width | 1,477.92 by 1,477.98 um core, 53.0% start, 55.7% placed, 295.68 by 294.84 um keep-out | `make place` floorplan check | met |
| Pads | 49, sides as specified | 13 west, 11 east, 11 north, 14 south | floorplan check | met |
| Macros | R0 or MX, pins facing their logic | all six MX or R0 | floorplan check | met |
| Layers | signals Metal1 to Metal5, grid on TopMetal1 and TopMetal2, Metal5 over SRAMs | as required in the flow settings | floorplan check | set; not yet routed |
| Scan | six chains at 25 MHz | six chains stitched at placement, two lockup latches | `make place` | stitched; shift simulation not run |
| SPI, sample and scan port budgets | 16 ns, 9 ns, 40% of 40 ns | in the SDC by mode | `signoff run --early` in CI | constraints only; sign-off timing not run |
| Static IR drop at 1.25 times peak | 2% per rail (1.6% at the workload's power) | not measured | | open |
| Current density on supply wires and vias | within 60% of the LEF limit | not measured | | open |
| Clock trunks | double width | not built | | open |
| DRC, LVS, fill, seal ring | clean | not run | | open |

Closed: the specification, interface and review table; the full RTL with the
reference model and unit benches; the chip testbench and its review runs; the
flow through placement with its checks; placed timing within 5% of the period.

A trial clock tree on that placement (run cts-1 in *First clock tree*) ends
at -0.83 ns, bound by the SPI port budget against the input pads' slow
falling edge. That budget is the next item to settle.

Open: clock tree, routing, GDS with fill and seal ring, and a full
`signoff run` in both modes; power, IR drop and current density; the
trunk-width, scan-shift and four-state checks; five surviving mutants; the lane
count against the 15 channels of the requirements.

## Building and testing

The test command, which CI runs, is:

    make ci

It elaborates the chip at 2, 3 and 4 lanes, runs the reference model's self
test, runs `signoff run signoff/gouda_trk.toml --only lock,design,bench`, takes
the chip through synthesis, floorplan and placement, holds the placed design to
the floorplan targets (and shows that check failing on wrong settings), and
runs `signoff run --early` on the placed database.

Other targets: `make synth`, `make floorplan`, `make place`, `make lint`,
`make bench`, `make mutants`. Build results go to `build/`, which you can make
a link to a folder outside the checkout.

Tools the project needs, all on the `chip` machine image:

| Tool | Use |
| --- | --- |
| `signoff` | the project's sign-off; only SIGNOFF PASS counts as signed off |
| OpenROAD-flow-scripts, OpenROAD, Yosys with read_slang | synthesis and physical design |
| Verilator 5 | lint, unit benches and the chip testbench |
| Python 3 with numpy | reference model and test vectors |
| IHP SG13G2 kit in `$PDK_ROOT` | cells, pads, SRAMs and rules |
