# Gouda-TRK

Gouda-TRK is an L2 semi-codeless P(Y) tracking chip for geodetic reference
receivers, on IHP SG13G2 at a 122.76 MHz core clock in a 49-pad frame. It
captures 2-bit I/Q samples of L1 and L2 at 40.92 MS/s, correlates them against
locally generated P code in time-shared lanes of five channels, estimates the
W chip from the L1 prompt correlation, strips it from the L2 correlations and
closes the L2 carrier and code loops with L1 aiding from the host. The host
controls the chip and reads one measurement page per epoch over SPI.

![Routed layout](runs/route.png)

The routed chip from run full-1 (commit `782df83`): the pad ring, the six SRAMs
with their pins facing their logic, the two lanes, the east column with the
loop filter and SPI, and the empty northeast keep-out.

The documents are in `doc/`: the specification, the interface (ports,
registers, SPI, resets, pages), the unit ports and the design review. Run
records are in `runs/`, with one table of all runs in `runs/runs.csv`.

## Status

The design is **not signed off**.

The latest full `signoff run` (run eco-1, configuration and flow of commit
`46867c1`) judged the timing ECO's result on the routed chip of run full-1
(RTL and flow of commit `782df83`). The ECO repaired most of the timing
and electrical misses, but it left **294 clock nets open**, which the
routing, parasitics and LVS checks find. Run full-1's own routed database had
passed those checks. The run ended `SIGNOFF FAIL`: 23 checks passed; routing,
LVS, parasitics and slack failed; drc and electrical are open under their
rows. Every failing item stands in `signoff/pending` with figures and causes,
and the run's figures are in `runs/signoff.csv`, written by the command. The
record is `runs/eco.rst`; the routed chip before the ECO is `runs/route.rst`.

Since then (commits `d0398e7` onwards, runs eco-2 and eco-3, recorded in
`runs/eco.rst`), no ECO result has reached `signoff run`:

- The ECO edits in placement rounds only, then routes the nets it touched
  with every other net held as fixed wires, in rounds that release the held
  nets in the way, and copies the routed nets into the placed database
  operation for operation (`make test-eco-splice`). This avoids eco-1's
  open clock nets: the detailed router writes every net it loads again.
- The ECO's timing is judged as sign-off judges it. Sign-off scales the
  extracted capacitance by 1.12 at the slow corner and 0.88 at the fast one,
  and `repair_timing` estimates every net from placement again as it starts,
  so its own reports were the placement estimate. Each round now reads the
  routed database's SPEF, without the nets touched so far and scaled as at
  sign-off, and repairs hold in that view by delay cells, guarded by setup
  slack in mode func (eco-3). In that view the func round ends at setup
  +0.26 ns and hold -0.057 ns (flow constraints), and the shift round takes
  mode shift's hold from -2.20 ns, sign-off's figure for full-1, to -0.057 ns.
  Five window-close integrator endpoints stay short of hold by up to 0.057 ns,
  where a delay cell would take setup under its margin.
- The routing rounds of eco-2 and eco-3 never routed the nets that the
  placement rounds created (2,164 of 6,577 in eco-3): the incremental
  global route gave them no guides, and the detailed router left them
  unrouted without a message. The splice refused both results on the first
  such net. Global routing now routes every unrouted net afresh, and the
  freeze refuses a touched net without guides (commit `5818b7e`). The
  violation counts of those rounds (459 after eco-3's third round, most of
  them at the SRAMs' pin rows and over the SRAMs) leave those nets out.
- Run eco-4, the routing rounds again on eco-3's placement with the new
  global route, is recorded in `runs/eco.rst` as far as it has run.

| Target | Required | Measured | Run | Status |
| --- | --- | --- | --- | --- |
| Setup at the slow corner, mode func | 0 ns or better at 8.145 ns | -1.677 ns, 120 of 12,737 endpoints, -24.7 ns in all (full-1: -3.258 ns, 533) | eco-1, `signoff run` | open: figure with 294 open clock nets. Eco-3's func round reads +0.26 ns in the view of the extracted wires (flow constraints); not routed or signed off |
| Recovery at the slow corner | 0 ns or better | -0.020 ns, 8 endpoints (full-1: -1.135 ns, 92) | eco-1, `signoff run` | open |
| Hold, mode func | 0 ns or better at every corner | met at every corner (full-1: -0.063 ns at fast) | eco-1, `signoff run` | met on a database with open clock nets |
| Hold, mode shift | 0 ns or better at every corner | -1.885 ns at slow, scan_in[0] (full-1: -2.203 ns) | eco-1, `signoff run` | open. Eco-3's shift round reads -0.057 ns in the view of the extracted wires (from -2.20 ns); not routed or signed off |
| Slew, capacitance, fanout | Liberty's limits; output pads at 5 pF within their tables | 8 slew and 6 capacitance pins over at slow (full-1: 222 slew pins) | eco-1, `signoff run` | open |
| Port budgets, clocks, constraints | SPI 16 ns, sample 9 ns, scan 40% at the pins; registers at ports near the mean | sdc, clocks, constrained, exceptions pass | eco-1, `signoff run` | met |
| Routing | Metal1 to Metal5, no router marker, no open or short | full-1: router and trace clean. eco-1: 294 clock nets open, 506 minimum-area markers on clock nets, 4 shorts at two clock pads | full-1 and eco-1, `signoff run`; `make layer-check` | open: the ECO breaks the clock nets. The top-layer row is a tool fault (ports on the bond pads read as TopMetal2); `make layer-check` stands in |
| Antennas | none | 0 | eco-1, `signoff run` | met |
| LVS | clean | full-1: 27 of 27. eco-1: 26 of 27, the 294 open clock nets | full-1 and eco-1, `signoff run` | open in eco-1 |
| DRC with density, seal ring and fill | clean | density, front-end and well decks clean (the metal gap fill closed full-1's 19 density windows); back end 2 Metal2 spacing markers besides the kit's bond pads (Pad.fR, not counted); extra rules 506 minimum-area markers on the broken clock nets | eco-1, `signoff run` | open: the ECO's clock nets |
| Static IR drop at 1.25 times peak | 2% per rail (1.6% at the workload's power) | 0.45% VDD, 0.41% VSS at the workload's power | eco-1, `signoff run` | met |
| Supply current density at 1.25 times the workload | within 60% of the LEF limit on every core supply wire and via | worst 81.7% of that limit (Metal1 rail, VDD); vias at most 23.5% (TopVia1); VDD pads west 19.08, east 18.13, north 5.70, south 3.04 and 5.29 mA, 51.23 mA in all | eco-1, `make em-check` | met |
| Clock trunks | double width above the leaf buffers | 603 trunk nets; every segment away from a pin at double width; 1,385 pin tapers at default width (full-1: 2,312) | eco-1, `make trunk-check` | open: the check holds every segment |
| Scan | six chains at 25 MHz | 6 chains of 993 flops, 12,306 bits shifted through the routed netlist | eco-1, `make scan-sim` | met |
| Four-state reset | no control output unknown after reset | spi_miso, irq, tmark known in 1,337 samples | eco-1, `make xcheck-sim` | met |
| Memory BIST on the final netlist | passes | gatesim 24 of 24 (bench run mbist included) | eco-1, `signoff run` | met |
| Equivalence, structure, crossings | pass | pass | eco-1, `signoff run` | met |
| Lane throughput `lane_samples_per_cycle` | at least 1.667 | 1.7534 | eco-1, `signoff run` (bench) | met |
| Coverage | 90% of lines and branches | passes (99.87% lines, 99.41% branches in the bench run of commit `76773a1`) | `make bench`, CI | met |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 26 of 30, 17 of 20 | eco-1, `signoff run`; CI | met; seven survivors listed |
| Size | about 32,000 logic cells, at most 64,000 | 55,139 cells after synthesis (with scan); 62,703 after the ECO | full-1, eco-1 | within the ceiling; over the plan |
| Channels | 15 | 10 (two lanes, chosen by cell count) | *Trial synthesis and lane count* | open |
| Floorplan | square core, 53% start, keep-out a fifth of the core width | 1,477.92 by 1,477.98 um core, 53.9% start, 61.0% after the ECO (cells and macros) | `make place` floorplan check, `make clock-check` | met |

Clock figures of run eco-1 at the slow corner (`make clock-check`, the
flow's extraction, which the open clock nets also touch): core_clk registers
on the rising edge 1.901 to 2.184 ns of insertion, 0.283 ns of skew; smp_clk
1.369 to 1.536 ns, 0.167 ns; spi_sck 0.766 to 0.804 ns, 0.038 ns. The
specification gives no skew target, so these carry no limit.

Open, in order:

- Routing of the ECO with every touched net routed (run eco-4), then the
  splice, the finished GDS and `signoff run`. Eco-3's third round left 262
  Metal2 markers between routed and held nets at the SRAMs' pin rows and 164
  markers against the SRAMs' supply pins over the SRAMs; releasing the held
  nets of whole SRAM pin rows, and keeping the nets that cross an SRAM off
  Metal4 there, are the next measures. Antennas are not repaired in the ECO
  unless a round ends clean (eco-3's third round found 24 nets over their
  ratio), since the repair's detailed route loads the round's own wires.
- Hold at the five window-close integrator endpoints that the setup guard
  leaves (-0.057 ns at worst in the flow's view); a smaller delay element
  than `sg13g2_dlygate4sd1_1` would fit their setup slack of 0.39 to 0.69 ns.
- The trunk pin tapers, the lane count against the 15 channels, and design
  review R16 (BIST started inside a frame).
- `make signoff` has not yet run in one piece from a clean checkout; its steps
  ran separately on one build.

## RTL freeze

The RTL is frozen at commit `782df83` (the RTL has not changed since). The
outline is a 2,233.98 um square die with the core at 376.32 378.0 1854.24
1855.98 um, 1,477.92 by 1,477.98 um, which gives 53.9% utilization after
synthesis and scan replacement and 60.7% routed. A change to the RTL after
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
database. A clean-clone run of `.ci/run` at commit `d1c449d` passed in 32
minutes, beside a routing run and a DRC run on the same machine.

`make signoff` rebuilds the chip from a clean checkout through routing and
the timing ECO (`make eco`: `flow/eco.tcl` for the placement rounds,
`flow/eco_grt.tcl`, `flow/eco_freeze.py`, `flow/eco_route.tcl` and
`flow/eco_release.py` for the routing rounds, `flow/eco_splice.py` and
`flow/eco_finish.tcl` for the result) to the finished GDS (seal ring,
metal fill and Activ and GatPoly fill), runs
`signoff run signoff/gouda_trk.toml --record`, and then the project's own
checks: `scan-sim`, `xcheck-sim`, `em-check`, `trunk-check`, `clock-check`
and `layer-check`. It takes about six hours on eight to twelve threads
(routing two hours, the ECO one, the command's DRC two and a half) and runs
outside CI. The ECO's routing currently leaves router violations, and its
splice refuses a result with an unrouted net (see Status).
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
