# Nueces-CSC

Nueces-CSC is the chirp-sliced multiband correlator of a distributed acoustic
sensing interrogator. It takes the coherent receiver's 12-bit I/Q samples,
splits them into four probe bands with a polyphase channelizer, compresses each
band against its chirp replica, realigns the bands by their launch offsets and
sums them coherently into one range profile of 512 bins per pulse. The fused
bins leave on a 32-bit valid/ready stream, and the block is controlled over
AHB-Lite. It is one flat level, `nueces_csc`, on IHP SG13G2 at 120 MHz and, as
a faster grade, at 133 MHz, with four clocks and ten SRAMs.

![layout](doc/images/layout.png)

**Release 2.2: spare cells and a metal-programmable revision.** The base
layout for metal-only ECOs. The function, the register map (ID 0x4E430101),
the pins, the outline, the supply grid and both grades are those of 2.1. The
layout gains 31 clusters of spare cells (1,178 cells: gates, buffers, diodes,
tie cells and four scan flops with reset each) on a staggered grid of 380 um
reach over each clock domain's standard-cell area, with clock taps built in
for every cluster, and the revision field of ID (bits 7:0) comes from a pair
of tie cells a bit that a metal change can move (specification, Spare cells
and metal-only ECOs; runs/24-spare-cells.rst). The ECO stage now repairs hold
to its margin on sign-off's RC corners, which takes the worst hold at sign-off
from +0.006 to +0.102 ns (runs/25-hold-margin.rst). **Signed off:** the
release run `release-2.2`, a clean checkout of commit c4e0c85 through `make
signoff SIGNOFF_FLAGS=--release` with an empty `signoff/pending`, ended in
SIGNOFF PASS for both configurations with the project's own checks passing
at each grade's clocks (runs/26-release-2-2.rst). Later commits change
documents only.

**Release 2.1** (the 133 MHz grade: one layout signed off as `nueces_csc` at
120 MHz and as `nueces_csc_133` at 133 MHz, trace reads over two cycles, the
fusion, channelizer and correlator split at registers) was signed off by the
release run `release-2.1` (runs/23-release-2-1.rst).

**Release 2.0** (clock gating and power recovery, band enable in the sources)
was signed off at 120 MHz by the release run `release-2.0`
(runs/19-release-2-0.rst). The main line now builds the 2.2 layout, so 2.0
and 2.1 are rebuilt from their commits, as below.

**Each release** is rebuilt from the commit that its release run signed
off: in a clean clone, `git checkout COMMIT`, link or create an empty `build/`,
and run `make signoff SIGNOFF_FLAGS=--release`, as the release runs did. The
repository keeps only the main line, so the commits below are the references.

| release | commit signed off | release run | what it is |
|---|---|---|---|
| 1.0 | 3aa5edd | `signoff-release`, runs/12-signoff-release.rst | first release, SIGNOFF PASS under the release bars |
| 1.1 | b2874ae | `release-1.1`, runs/16-release-1-1.rst | band enable as a functional ECO on the 1.0 layout (`nueces_csc-eco`; its ECO build lives in that commit) |
| 2.0 | 1973e96 | `release-2.0`, runs/19-release-2-0.rst | band enable in the sources, leaf clock gates, decap cells, wider replica RAM gap |
| 2.1 | 002f796 | `release-2.1`, runs/23-release-2-1.rst | the 133 MHz grade: one layout signed off as `nueces_csc` and `nueces_csc_133` |
| 2.2 | c4e0c85 | `release-2.2`, runs/26-release-2-2.rst | spare cells with clock taps and a metal-programmable revision, the base for metal-only ECOs |

## Targets and results

Timing is the sign-off command's own, on its extraction, with 5% OCV and the
specified uncertainty. The 2.2 columns are from the release run `release-2.2`
(clean checkout of c4e0c85), `nueces_csc` at 120 MHz and `nueces_csc_133` at
133 MHz on the one layout, unless the last column says otherwise; the 2.1
column is from `release-2.1` (120 / 133 MHz).

| target | required | 2.2 at 120 MHz | 2.2 at 133 MHz | 2.1 (120 / 133 MHz) | source |
|---|---|---|---|---|---|
| power in the workload | at most 47.4 mW | 39.22 mW | 43.28 mW | 38.83 / 42.84 mW | sign-off power, goals |
| core_clk setup, slow corner | slack >= 0 at 8.333 / 7.5 ns | +0.969 ns | +0.161 ns | +1.083 / +0.275 ns | sign-off slack |
| hold, every corner, both modes | slack >= 0 | +0.102 ns | +0.102 ns | +0.006 ns (a state RAM data input) | sign-off slack |
| gating checks at the leaf gates | slack >= 0 | setup +3.062 ns (slow), hold +0.212 ns (fast) | setup +2.254 ns (slow), hold +0.212 ns (fast) | +2.444 / +1.636 ns, +0.227 ns | clock gate report |
| recovery and removal, every reset pin, both modes, slow and fast | slack >= 0, every flop released within one core period | 938 pins, removal +0.330 ns, recovery +2.131 ns; 124 spare flop pins apart | 938 pins, removal +0.330 ns, recovery +1.323 ns (every flop released within 7.5 ns) | 938 pins, removal +0.246 ns | reset release report |
| clock skew per domain | <= 0.6 ns | 0.453 ns worst (core_clk and scan_clk, slow) | the same layout | 0.451 ns | clock tree report |
| insertion delay core_clk / others | <= 3.0 / 2.7 ns | 2.663 / 2.529 ns (scan_clk, slow) | the same layout | 2.178 / 2.374 ns | clock tree report |
| clock-path slew at every tree pin | <= 0.5 ns | 0.173 ns worst | the same layout | 0.166 ns | clock tree report |
| SRAM clock lead against the latest sink | within each pin's bound | 14 pins within their bounds, closest `u_state_hi` +0.333 of +0.349 ns | the same layout | closest +0.311 of +0.331 ns | clock tree report |
| spare clusters within reach | every point of a domain within 380 um (150 um in the `out_stream` column) | 31 clusters, worst 144 of 150 um (core_clk), 354 of 380 (adc_clk), 365 of 380 (hclk) | the same layout | no spares | floorplan check on the final DEF |
| spare taps | a clock tap within 150 um for every branch of each cluster's domain, every spare reset on its domain's reset | 31 of 31 clusters | the same layout | no spares | clock tree report |
| starting utilization | 56% at the RTL freeze | 58.6% without the spares, 59.1% with them (above 56% because the die is frozen and the netlist grew) | the same layout | 58.6% | floorplan check |
| spare cells | by kind | 1,178: 124 flops, 124 each NAND2, NOR2, inverter, 62 each AOI21, OAI21, mux2, XOR2, XNOR2, buf_4, diode, 248 tie-low | the same layout | none | floorplan check |
| trace RAM read over two core cycles | assertion in every bench run | 12 of 12 runs | 12 of 12 runs | the same | bench |
| throughput | <= 15.0 cycles a bin | 15.00 | 15.00 | 15.00 | bench workload |
| stop and restart, seeds 3, 11, 21 | pass | RTL and final netlist | RTL and final netlist | the same | `stop-restart-2.2`, sign-off gatesim |
| outline | die at most 3,350,000 um2 | 2295.84 x 1459.08 um, 3,349,814 um2 | the same | the same | sign-off goals |
| global route | no overflow | 0 (`spares-m4`) | the same | 0 | `make timing-classes` |
| static IR drop | <= 3% per rail | 0.131% | 0.146% | 0.122% / 0.136% | sign-off ir |
| DRC, kit deck, main and extra rules | no marker | 0 in every report, the well report included (862 rules, `drc-extra-2.2`) | the same layout | 0 | sign-off drc |
| LVS | clean | pass | pass | pass | sign-off lvs |
| equivalence | final netlist equal to the RTL | pass | pass | pass | sign-off equiv |
| coverage | 90% of lines and branches | 99.64% / 99.36% | 99.64% / 99.36% | the same | sign-off coverage |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | the same | sign-off mutants |
| tap range | 14 and 16 taps pass | 24 runs | 24 runs | 24 / 24 runs | `tap-range-2.2` |
| size | about 32,000 cells | 51,243 logic cells, spares apart | the same | 51,222 | sign-off size |

Under the release bars the sign-off command skips the kit's extra DRC rules on
a block of this size, so they ran on the same GDS in a run of their own
(`drc-extra-2.2`, runs/26).

## What changed from 2.1

- RTL: the revision field of ID (bits 7:0) comes from `revision_ties`, a
  tie-high and a tie-low cell a bit, wired to the cell of the bit's value;
  synthesis and the floorplan step keep all sixteen cells and their nets. ID
  still reads 0x4E430101. `tb/cells` gains function models of the two tie
  cells for the tap range's build.
- Layout: 31 spare clusters placed after global placement and locked, found by
  query from the floorplan's regions; spare flops are clock sinks while the
  trees are built and tied off after, which leaves a tap beside each cluster,
  and keep their resets on a reset net of their domain; the region release
  frees only the state read-data flops; the ECO stage times its extraction at
  sign-off's RC corners and repairs hold to 0.12 ns, removing decap cells
  beside the drivers to make room; the tree hook measures the state RAM pin
  lead as setup sees it (runs/24-spare-cells.rst, State RAM clock pins).
- Checks: the floorplan check (CI) counts the spares by kind and holds the
  reach of every domain at placement and on the final DEF; a spare list check
  after every stage; the scan scripts count spare flops apart; the clock tree
  report counts the taps and resets of every cluster; `make spare-cases`,
  `make power-cases`, `make spare-delay`, `make register-slack` and `make
  state-clock-leads`.
- Power breakdown: each flop's domain is traced through the netlist to its
  clock port, at the run's own periods (the old rate match named gated
  core_clk flops hclk's).
- Documents: the specification's section Spare cells and metal-only ECOs,
  with the metal-only ECO procedure; the interface's ID field; the integration
  notes on spares, revision bits and power by domain.

## What changed in 2.1 from 2.0

- RTL: trace RAM reads over two core cycles (launch in r-2, read data loaded
  on the second edge, three assertions in `sram_trace`, a multicycle of 2 on
  the `B_DOUT` pins in `func.sdc`); fusion stages 4 to 7 split at registers
  (high partial products, fit tests, per-term flags, kept amplitude, magnitude
  order) and its loop registers clocked through leaf gates in their stage;
  the channelizer's and the correlator's multipliers cut at a register, with
  the butterfly sign, the first-term flag and a fresh-product flag per
  butterfly; the output skid head loads through one mux selected by
  `fus_ready`. Band words reach the trace RAMs two core cycles later and a
  trace window read answers one cycle later (doc/integration.rst, Latency).
- Layout: built at 7.5 / 28.125 ns by default; setup repaired to a 0.25 ns
  margin; the state RAM read cones placed beside their pins, the read-data
  nets kept from repair and checked; SRAM clock leads bounded against the
  latest sink, and the state RAM pins moved one tree level up when they do
  not lead their read-data flops; the channelizer's column, the bus region
  and fusion's padding sized so that global route ends without overflow.
  Outline, pins, supply grid, replica gap and decap placement are those of 2.0.
- Sign-off: `make signoff` runs both configurations side by side and the own
  reports at each grade's clocks; `runs/signoff.csv` holds both
  configurations' rows.
- Views: `build/views` (133 MHz SDC and Liberty) and `build/views_120`
  (120 MHz); GDS, LEF, netlist and SPEF are shared (doc/integration.rst).

## What changed in 2.0 from 1.1

- Sources: the band-enable change of 1.1 moved from its ECO patch into the
  RTL, model, bench, constraints and sign-off configuration; the ECO build
  left the main line (it stays in commit b2874ae).
- Power: the rotating histories of `chan` and `corr` became addressed entries
  that load once a sample, and 3,498 flops (histories, correlator operands,
  products and accumulators, channelizer band data and newest samples, the
  output queue, the RAM wrappers' address, data and read-data registers) load
  through 452 leaf clock gates behind `gated_register`. No gated register has
  a reset or a clear. The design review of the change is in
  doc/design_review.rst (P1 to P6, G1 to G5).
- Layout: the tree builder puts one buffer under each leaf gate, which the
  kit's single-strength gate needs for the slew; decap cells fill the free
  sites before detailed routing (runs/18-decap.rst); the lower replica RAM
  pair stands one row lower (5.96 um gap, runs/13); the floorplan keeps the
  outline of the RTL freeze. Pins, outline, supply grid and clock roots are
  unchanged.
- Views: new Liberty, netlist, SPEF, SDC, LEF and GDS; the LEF's pins and
  outline are those of 1.0 (doc/integration.rst, Views of release 2.0).

## Closed and open

Closed: every sign-off check of both configurations in the 2.2 release run and
the project's own checks at each grade's clocks (clock trees with the SRAM
clock leads and the spare taps, reset release, leaf gates, power by unit and
domain, the floorplan, spare and scan targets on the final DEF, scan shift,
four-state reset), the power goal at both grades, the stop and restart runs
(seeds 3, 11 and 21 on the RTL and on the final netlist at both grades), the
tap range at 14 and 16 taps at both grades, the kit's extra DRC rules on the
new GDS and the hand-off views of both grades with read-back. The hold margin
lost after routing is repaired in the ECO stage (runs/25). `signoff/pending`
is empty.

Open, and listed in the records:

- The first release run of 2.2 (commit 05abe3d) passed sign-off at both grades
  but failed the project's reset release report, which counted the spare
  flops' unclocked reset pins as untimed; the report was fixed and the release
  run repeated (runs/26).
- At the 380 um reach one level of spare logic costs 0.79 ns. On 2.2 the event
  counters of `ahb_regs`'s core half have 0.74 ns, so a change there needs a
  cluster within about 300 um, and a two-level change on `clkctl` or the
  `out_stream` pointers a nearer cluster still (specification, Reach and grid).
- A spare flop carries its domain's main reset. An ECO flop that needs the FIFO
  read side's or the heartbeat's reset must move its pin to a net of that
  reset with a free load, which is not designed in.
- The ungated core branch has taps only at the cluster by the clock root. Two
  bits of `clkctl`'s step register, which placement puts about 500 um west of
  the root, have no cluster within 150 um, so an ECO flop on the ungated
  branch there has no tap nearby.
- The clock trees came out 0.49 ns deeper than in 2.1 (core_clk insertion
  2.663 ns, scan_clk 2.529 of 2.7 ns at the slow corner), with the spare flops
  as sinks while they were built; the cause was not traced. The clock-to-output
  delays of the views grew with them.
- Setup at 133 MHz is +0.161 ns (2.1: +0.275 ns), on a fusion path from the
  `u_state_hi` read data; the state reads still follow the tree from build to
  build (+0.29 to +0.40 ns at global route).
- The ECO stage repairs hold to 0.02 ns beyond its margin, a figure from one
  layout, and removes decap cells beside the drivers for room (972 in 2.2; the
  rows hold 2.13 nF against 2.43 nF in 2.0).
- The metal-only ECO procedure is specified and not run; `make spare-cases`
  needs a full build and is not in CI.
- Carried from 2.1: synthesis' ripple adders were worked around, not fixed;
  B3 of the band-enable review is not run by the bench; the bench does not
  catch a power-only gate enable forced on; six mutants survive the draw (10,
  22, 30, 93, 97, 99), none proved unreachable; glitch power is not in the
  figures; 51,243 logic cells against the estimate of 32,000.

## Documents

- `doc/plan.rst`: the specification (function, schedule, memories, clocks,
  resets, floorplan).
- `doc/interface.rst`: ports, registers, RAM windows and the outcome of every
  request collision.
- `doc/integration.rst`: pins, clocks, resets, scan, supply, timing exceptions
  and the hand-off views.
- `doc/design_review.rst`: the cases worked through the plan and the run that
  covers each.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: which tool runs each step, and the versions.

## Building and testing

The test command is

    make test

which runs the sign-off command's bench, coverage and mutant checks on the RTL,
and the design and bench checks of the 133 MHz grade's configuration, whose
design file runs the bench at the grade's clocks. `.ci/run` calls it, then
builds the flow through global placement, proves the placed netlist equal to
the RTL, runs the early sign-off of both configurations on the placed layout,
holds it to the floorplan, spare and scan targets, and runs the power
breakdown's known cases and the spare delay table (`make ci-flow`).

The clock periods are make variables (`CORE_CLK_PERIOD_NS`,
`ADC_CLK_PERIOD_NS`, `HCLK_PERIOD_NS`, `SCAN_CLK_PERIOD_NS`). The build uses
the 133 MHz grade's (7.5, 28.125, 16.667 and 40 ns), and the sign-off
configurations set each grade's in their modes. `make timing-classes` times
the global-route database by class after checking that no cell stands between
a state RAM's output pin and its read-data flop, and `make trial-133` builds
the grade's trial in a folder of its own under `build/` (runs/20).
`SRAM_CLOCK_MARGIN_NS` (0.1 ns) is the part of the 0.6 ns skew budget that the
clock tree hook and the clock tree report keep free between an SRAM clock pin
and the latest sink of its clock.

`make signoff` rebuilds the level from a clean checkout to GDS, including the
ECO stage (the flow's last timing repairs on the routed database), writes the
hand-off views, runs both sign-off configurations (`nueces_csc` at 120 MHz and
`nueces_csc_133` at 133 MHz) side by side on the one layout, and at each
grade's clocks the project's own reports (clock trees, reset release, leaf
clock gates, power by unit and domain), then scan shift and four-state reset.
`SIGNOFF_FLAGS=--release` applies the release bars, under which nothing may be
open in `signoff/pending`. `make views` writes the hand-off views (GDS, LEF,
Liberty per mode and corner, netlist, SPEF, SDC) at the 133 MHz grade's clocks and reads them back, and `make views-120` the
same at 120 MHz. `make
tap-range` runs the bench at 14 and 16 taps with `design.json` and
`design_133.json` (`scripts/tap_range.sh --design FILE TAPS` runs one), `make nwell-cases` the kit's well
rules on small layouts of the replica SRAMs, `make decap-cases` the kit's main
rules on small layouts of the decap cells, and `make decap-capacitance` the
decap cells' supply capacitance. For the spare cells: `make check_final` holds
the final DEF to the floorplan, spare and scan targets (`make signoff` runs
it), `make spare-cases` runs every spare check on the build's layouts and on
bad variants cut from them, `make spare-delay` gives the delay of spare gates
and of a wire to a clock tap, and `make register-slack` the slack of the paths
that an ECO is likely to touch. `make state-clock-leads` reads the state RAM
clock pins against their read-data flops at the tree and at global route, and
`make power-cases` checks the power breakdown's domains on known cases.

The project needs the sign-off command `signoff` installed on the machine; only
its SIGNOFF PASS counts as signed off. It also needs OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Yosys, KLayout and the IHP
SG13G2 kit in `$PDK_ROOT`. The synthesis, layout, simulation and equivalence
tools are named in `tools/`. `build/` is scratch space and is never committed.
