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

**Release 2.1: the 133 MHz grade.** One layout is signed off at two sets of
clocks: as `nueces_csc` at 120 MHz (core_clk 8.333 ns, adc_clk 31.25 ns) and
as `nueces_csc_133` at 133 MHz (core_clk 7.5 ns, adc_clk 28.125 ns). The
function, the register map (ID 0x4E430101), the pins, the outline and the
supply grid are those of 2.0. The closure retimed the trace RAM reads over two
core cycles (a multicycle path backed by assertions in `sram_trace`), split
fusion's stages 4 to 7 and the channelizer's and correlator's multipliers at
registers, placed the state RAM read cones beside their pins and bounded the
SRAM clock leads (specification, Speed grade at 133 MHz, Closure plan and As
built; runs/22-grade-133-closure.rst). Band words reach the trace RAMs two
core cycles later and fused words leave three cycles later than in 2.0; the
throughput stays at 15.00 cycles a bin. **Signed off:** the release run
`release-2.1`, a clean checkout of commit 002f796 through `make signoff
SIGNOFF_FLAGS=--release` with an empty `signoff/pending`, ended in SIGNOFF
PASS for both configurations with the project's own checks passing at each
grade's clocks (runs/23-release-2-1.rst). Later commits change documents
and the CI's floorplan check (whose utilization bar of 56% no longer fitted
the frozen outline), not the build.

**Release 2.0** (clock gating and power recovery, band enable in the sources)
was signed off at 120 MHz by the release run `release-2.0`
(runs/19-release-2-0.rst). The main line now builds the 2.1 layout, so 2.0 is
rebuilt from its commit, as below.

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

## Targets and results

Timing is the sign-off command's own, on its extraction, with 5% OCV and the
specified uncertainty. The 2.1 columns are from the release run `release-2.1`
(clean checkout of 002f796), `nueces_csc` at 120 MHz and `nueces_csc_133` at
133 MHz on the one layout, unless the last column says otherwise; the 2.0
column is from `release-2.0`.

| target | required | 2.1 at 120 MHz | 2.1 at 133 MHz | 2.0 (120 MHz) | source |
|---|---|---|---|---|---|
| power in the workload | at most 47.4 mW | 38.83 mW | 42.84 mW | 38.55 mW | sign-off power, goals |
| core_clk setup, slow corner | slack >= 0 at 8.333 / 7.5 ns | +1.083 ns | +0.275 ns | +0.378 ns | sign-off slack |
| hold, every corner, both modes | slack >= 0 | +0.006 ns | +0.006 ns | +0.047 ns | sign-off slack |
| gating checks at the leaf gates | slack >= 0 | setup +2.444 ns (slow), hold +0.227 ns (fast) | setup +1.636 ns (slow), hold +0.227 ns (fast) | +2.502 / +0.230 ns | clock gate report |
| recovery and removal, every reset pin, both modes, slow and fast | slack >= 0, every flop released within one core period | 938 pins, removal +0.246 ns, recovery +3.002 ns | 938 pins, removal +0.246 ns, recovery +2.194 ns (every flop released within 7.5 ns) | 914 pins, +0.280 ns | reset release report |
| clock skew per domain | <= 0.6 ns | 0.451 ns worst (core_clk and scan_clk, slow) | the same layout | 0.261 ns | clock tree report |
| insertion delay core_clk / others | <= 3.0 / 2.7 ns | 2.178 / 2.374 ns (scan_clk, slow) | the same layout | 2.333 / 2.474 ns | clock tree report |
| clock-path slew at every tree pin | <= 0.5 ns | 0.166 ns worst | the same layout | 0.183 ns | clock tree report |
| SRAM clock lead against the latest sink | within each pin's bound | 14 pins within their bounds, closest `u_state_lo` +0.311 of +0.331 ns | the same layout | not checked | clock tree report |
| trace RAM read over two core cycles | assertion in every bench run | 12 of 12 runs | 12 of 12 runs | one cycle | bench; runs/22 |
| throughput | <= 15.0 cycles a bin | 15.00 | 15.00 | 15.00 | bench workload |
| stop and restart, seeds 3, 11, 21 | pass | RTL and final netlist, 3/11/21 | RTL and final netlist, 3/11/21 | RTL 3/11/21, netlist 3/11 | `stop-restart-2.1`, sign-off gatesim |
| outline | die at most 3,350,000 um2 | 2295.84 x 1459.08 um, 3,349,814 um2 | the same | the same | sign-off goals |
| global route | no overflow | 0 (`closure-m7`) | the same | 0 | `make timing-classes` |
| static IR drop | <= 3% per rail | 0.122% | 0.136% | 0.129% | sign-off ir |
| DRC, kit deck, main and extra rules | no marker | 0 in every report, the well report included (862 rules, `drc-extra-2.1`) | the same layout | 0 (862 rules) | sign-off drc |
| LVS | clean | pass | pass | pass | sign-off lvs |
| equivalence | final netlist equal to the RTL | pass | pass | pass | sign-off equiv |
| coverage | 90% of lines and branches | 99.64% / 99.36% | 99.64% / 99.36% | 99.63% / 99.33% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | sign-off mutants |
| tap range | 14 and 16 taps pass | 24 runs | 24 runs | 12, 13, 16 taps | `tap-range-2.1` |
| size | about 32,000 cells | 51,222 logic cells | the same | 47,968 | sign-off size |

Under the release bars the sign-off command skips the kit's extra DRC rules on
a block of this size, so they ran on the same GDS in a run of their own
(`drc-extra-2.1`, runs/23).

## What changed from 2.0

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

Closed: every sign-off check of both configurations in the 2.1 release run
and the project's own checks at each grade's clocks (clock trees with the SRAM
clock leads, reset release, leaf gates, power by unit, scan shift, four-state
reset), the power goal at both grades, the stop and restart runs (seeds 3, 11
and 21 on the RTL and on the final netlist at both grades, 3 and 11 of them
through sign-off's gate-level check), the tap range at 14 and 16 taps at both grades,
the kit's extra DRC rules on the new layout and the hand-off views of both
grades with read-back. `signoff/pending` is empty.

Open, and listed in the records:

- Hold at sign-off is +0.006 ns at both grades, on the removal check from
  `hresetn` to `u_ahb_regs.u_level_sync` in shift mode at the fast corner,
  which the flow's hold repair did not raise to its margin; the cause was not
  traced (runs/22).
- The state reads follow the clock tree's arrival at the `u_state_hi` pin by
  up to 0.15 ns from build to build, and the tree hook judges that pin on an
  estimate that read it 0.2 to 0.25 ns early; its 0.3 ns target comes from
  three builds, not from a derivation (runs/22).
- Synthesis builds the estimate's and the amplitude's adders as ripple chains;
  the stage splits and the repair margin were the fix.
- The power breakdown script names the correlator's gated flops as hclk's;
  its domain column is wrong on this netlist, its unit and group columns are
  not affected.
- B3 of the band-enable review (an APPLY within 1 us of a frame marker lands on
  either pulse) is specified and not run by the bench.
- The bench does not catch a power-only gate enable forced on; such mutants
  are replaced by sign-off's proof.
- Six mutants survive the draw (10, 22, 30, 93, 97, 99), the kinds of 2.0's
  six under new numbers; none is proved unreachable.
- Glitch power is not in the power figures, which come from a zero-delay run
  at the typical corner.
- The block has 51,222 logic cells against the estimate of 32,000 (see Size in
  the specification).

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
the RTL, runs the early sign-off of both configurations on the placed layout
and holds it to the floorplan and scan targets (`make ci-flow`).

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
decap cells' supply capacitance.

The project needs the sign-off command `signoff` installed on the machine; only
its SIGNOFF PASS counts as signed off. It also needs OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Yosys, KLayout and the IHP
SG13G2 kit in `$PDK_ROOT`. The synthesis, layout, simulation and equivalence
tools are named in `tools/`. `build/` is scratch space and is never committed.
