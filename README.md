# Nueces-CSC

Nueces-CSC is the chirp-sliced multiband correlator of a distributed acoustic
sensing interrogator. It takes the coherent receiver's 12-bit I/Q samples,
splits them into four probe bands with a polyphase channelizer, compresses each
band against its chirp replica, realigns the bands by their launch offsets and
sums them coherently into one range profile of 512 bins per pulse. The fused
bins leave on a 32-bit valid/ready stream, and the block is controlled over
AHB-Lite. It is one flat level, `nueces_csc`, on IHP SG13G2 at 120 MHz, with
four clocks and ten SRAMs.

![layout](doc/images/layout.png)

**Release 2.0: clock gating and power recovery, with band enable in the
sources.** The function and the register map are those of 1.1 (BAND_ENABLE at
0x0058, ID 0x4E430101); only power and layout change. 452 leaf clock gates and
addressed channelizer and correlator histories bring the workload power from
59.22 mW (1.1) to 38.55 mW, under the goal of 47.4 mW, with every other target
of 1.1 held at the same outline, pins and supply grid (specification, Power;
runs/17-power.rst). **Signed off:** the release run `release-2.0`, a clean
checkout of commit 1973e96 through `make signoff SIGNOFF_FLAGS=--release` with
an empty `signoff/pending`, ended in SIGNOFF PASS with the project's own checks
passing (runs/19-release-2-0.rst).

**133 MHz grade, in closure.** A faster grade of the same layout runs
core_clk at 7.5 ns and adc_clk at 28.125 ns and keeps every other clock,
target, pin and the outline (specification, Speed grade at 133 MHz). The
closure's RTL is going in, and the build now lays the block out for the
grade's clocks by default; both sign-off configurations judge that one layout.
Release 2.0 is therefore no longer what `make signoff` builds on the main line:
it is rebuilt from its commit, as below.

**Earlier releases** are rebuilt from the commit that each release run signed
off: in a clean clone, `git checkout COMMIT`, link or create an empty `build/`,
and run `make signoff SIGNOFF_FLAGS=--release`, as the release runs did. The
repository keeps only the main line, so the commits below are the references.

| release | commit signed off | release run | what it is |
|---|---|---|---|
| 1.0 | 3aa5edd | `signoff-release`, runs/12-signoff-release.rst | first release, SIGNOFF PASS under the release bars |
| 1.1 | b2874ae | `release-1.1`, runs/16-release-1-1.rst | band enable as a functional ECO on the 1.0 layout (`nueces_csc-eco`; its ECO build lives in that commit) |
| 2.0 | 1973e96 | `release-2.0`, runs/19-release-2-0.rst | band enable in the sources, leaf clock gates, decap cells, wider replica RAM gap |

## Targets and results

Timing is the sign-off command's own, on its extraction, with 5% OCV and the
specified uncertainty. The 2.0 column is from the release run `release-2.0`,
the 1.1 column from `release-1.1` on the ECO layout, unless the last column
says otherwise.

| target | required | 2.0 | 1.1 | source |
|---|---|---|---|---|
| power in the workload | at most 47.4 mW (80% of 1.1) | 38.55 mW | 59.22 mW | sign-off power, goals |
| core_clk setup, slow corner, func | 8.333 ns, slack >= 0 | +0.378 ns | +0.191 ns | sign-off slack |
| hold, every corner, both modes | slack >= 0 | +0.047 ns | +0.105 ns | sign-off slack |
| gating checks at the leaf gates | slack >= 0 | setup +2.502 ns (slow), hold +0.230 ns (fast) | no leaf gates | clock gate report |
| recovery and removal, every reset pin | slack >= 0, both modes, slow and fast | 914 pins pass, thinnest removal +0.280 ns | 914 pins, +0.162 ns | reset release report |
| clock skew per domain | <= 0.6 ns | 0.261 ns worst (core_clk and scan_clk, slow) | 0.214 ns | clock tree report |
| insertion delay core_clk / others | <= 3.0 / 2.7 ns | 2.333 / 2.474 ns (scan_clk, slow) | 2.001 / 2.069 ns | clock tree report |
| clock-path slew at every tree pin, gates included | <= 0.5 ns, every corner and mode | 0.183 ns worst | 0.212 ns | clock tree report |
| port budgets (ADC, AHB, fused stream) | as specified | pass, port skew 0.106 ns | pass, 0.109 ns | sign-off clocks, sdc |
| throughput | <= 15.0 cycles a bin | 15.00 | 15.00 | bench workload |
| outline | 1.5:1 to 2:1, die at most 3,350,000 um2 | 2295.84 x 1459.08 um, 3,349,814 um2 | the same | sign-off goals |
| signal layers | Metal1 to Metal5, TopMetal2 empty | no wire above Metal5 | the same | sign-off routing |
| global route | no overflow | 0 | 5 tracks over derated capacity | `make grt` |
| static IR drop | <= 3% per rail | 0.129% (fed at the TopMetal1 pins) | 0.133% | sign-off ir |
| DRC, kit deck, main and extra rules | no marker | 0 in every report, the well report included (862 rules, `drc-extra-2.0`) | 0 outside the SRAMs | sign-off drc |
| LVS | clean | pass | pass | sign-off lvs |
| equivalence | final netlist equal to the RTL | pass | pass | sign-off equiv |
| coverage | 90% of lines and branches | 99.63% / 99.33% | 99.64% / 99.34% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | 27 of 30, 18 of 20 | sign-off mutants |
| size | about 32,000 cells | 47,968 logic cells | 48,186 | sign-off size |
| decap | recorded | 73,554 cells, 2.43 nF (typical) | none | `make decap-capacitance` |

Under the release bars the sign-off command skips the kit's extra DRC rules on
a block of this size, so they ran on the same GDS in a run of their own
(runs/19).

## What changed from 1.1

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

Closed: every sign-off check of the 2.0 release run and the project's own
checks on its layout, the power goal, the stop and restart runs (seeds 3, 11
and 21 on the RTL, 3 and 11 on the final netlist through sign-off's gate-level
check), the reset release report at sign-off's RC corners, the hand-off views
with read-back, the decap cause (runs/18) and the RAM gap.

Open, and listed in the records:

- The 1.1 ECO's global routes ended 5 tracks over the derated capacity before
  detailed routing (runs/15); 2.0 is laid out afresh with no overflow.
- B3 of the band-enable review (an APPLY within 1 us of a frame marker lands on
  either pulse) is specified and not run by the bench.
- The bench does not catch a power-only gate enable forced on; such mutants
  are replaced by sign-off's proof, and a reading of the RTL found eleven of
  them at once passing the bench (doc/design_review.rst).
- Six mutants survive the 2.0 draw (10, 20, 28, 93, 97, 99). 93 (a correlator's
  `insert_pending_q` without reset) changes nothing at the ports but the busy
  term for up to eight cycles after a core reset, whose timing the
  specification leaves free; the others are the 1.1 survivors under new
  numbers. None is proved unreachable.
- Glitch power is not in the power figure, which comes from a zero-delay run
  at the typical corner.
- The block has 47,968 logic cells against the estimate of 32,000 (see Size
  in the specification).
- The 133 MHz grade is open: at 7.5 ns the 2.0 layout misses setup on the
  trace and state RAM reads, and global route leaves six gcells over capacity
  in `fuse` (runs/20). Its closure (RTL retiming, SRAM clock lead, read-data
  registers at the macro pins) follows the plan in the specification.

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
Liberty per mode and corner, netlist, SPEF, SDC) and reads them back. `make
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
