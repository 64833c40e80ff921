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

**Release 1.0: signed off.** The release run `signoff-release` rebuilt the
block from a clean checkout of commit 3aa5edd and ended in SIGNOFF PASS under
the release bars, with the project's own clock tree, reset release, scan shift
and four-state reset checks passing (runs/12-signoff-release.rst). The table
below is from that run. Since then a rebuild of the 1.0 sources gave the same
final DEF (run `views-rc`).

**Release 1.1: band enable as an ECO on the 1.0 layout.** Register
BAND_ENABLE (0x0058, reset 0xF) leaves chosen bands out of the fused profile
(specification, Band enable; register map in doc/interface.rst), and the
clock controller no longer flushes on a stop request withdrawn before its
acknowledge. ID reads 0x4E430101. The change is one patch
(`eco/band_enable.patch`: RTL, model, bench, constraints) applied to a copy of
the sources; `eco/eco.mk` synthesizes the copy and carries the changed cones
into the routed 1.0 database with every other cell held (runs/15). The
release run is recorded in runs/16-release-1-1.rst, with its commit.

![ECO layout](doc/images/layout_eco.png)

## Targets and results

Timing is the sign-off command's own, on its extraction, with 5% OCV and the
specified uncertainty. Every figure is from `signoff-release` unless the last
column says otherwise.

| target | required | measured | source |
|---|---|---|---|
| core_clk setup, slow corner, func | 8.333 ns, slack >= 0 | +0.378 ns | sign-off slack |
| hold, every corner, both modes | slack >= 0 | +0.053 ns (fast) | sign-off slack |
| shift mode setup (scan_clk 40 ns) | slack >= 0 | +6.89 ns | sign-off slack |
| recovery and removal, every reset pin | slack >= 0, both modes, slow and fast | 893 pins pass, thinnest removal +0.160 ns | reset release report |
| clock skew per domain | <= 0.6 ns | 0.239 ns worst (scan_clk, slow) | clock tree report |
| insertion delay core_clk / others | <= 3.0 / 2.7 ns | 1.87 / 1.97 ns (slow) | clock tree report |
| clock-path slew at every tree pin | <= 0.5 ns, every corner and mode | 0.205 ns worst | clock tree report |
| port budgets (ADC, AHB, fused stream) | as specified | pass, port skew 0.104 ns | sign-off clocks, sdc |
| throughput | <= 15.0 cycles a bin | 15.00 | bench workload |
| outline | 1.5:1 to 2:1, die at most 3,350,000 um2 | 2295.84 x 1459.08 um, 3,349,814 um2 | sign-off goals |
| starting utilization | 56% | 55.9% at the floorplan, 60.1% final | floorplan check, sign-off |
| signal layers | Metal1 to Metal5, TopMetal2 empty | no wire above Metal5 | sign-off routing |
| global route | no overflow | 0 | `make grt` |
| static IR drop | <= 3% per rail | 0.133% (fed at the TopMetal1 pins) | sign-off ir |
| DRC, kit deck, main and extra rules | no marker | 0 (862 rules) | sign-off drc, release and `signoff-release-drc-extra` |
| LVS | clean | pass | sign-off lvs |
| coverage | 90% of lines and branches | 98.98% / 98.86% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | sign-off mutants |
| size | about 32,000 cells | 48,024 logic cells | sign-off size |
| power (workload) | reported | 58.8 mW | sign-off power |

Under the release bars the sign-off command skips the kit's extra DRC rules on a
block of this size, so they ran on the same GDS in a run of their own
(`signoff-release-drc-extra`, 0 markers, runs/12-signoff-release.rst).

## Closed and open

Closed for 1.0: every sign-off check of the release run, the project's own
checks, global route without overflow, the stop/restart and reset results
(runs/07 and runs/08), the tap range at 12, 13 and 16 taps (runs/09) and the
hand-off views with their read-back. The hand-off SPEF and timing models are
now at sign-off's RC corners (nominal capacitance times 1.12 and 0.88), and
the clock tree and reset release reports were rerun on them (runs/10,
doc/integration.rst). The NW.b1 markers at the replica SRAMs come from the
sign-off decks' black-box cut of the kit RAM, not from any real layout
(runs/13). Timing-driven placement stays off, for the recorded cause (runs/14).

Open, and listed in the records:

- Release 1.1: the ECO layout misses setup by 0.81 ns (runs/15); its sign-off
  configuration `signoff/nueces_csc_eco.toml` has not run, and `make signoff`
  fails at the ECO until it closes.
- `signoff/pending`: the two stop runs of the 1.0 bench fail on the withdrawn
  stop request, so coverage and mutants can't run on the 1.0 RTL.
- The block has 48,024 logic cells against the estimate of 32,000 (see Size in
  the specification).
- Five mutants survive (9, 19, 28 of the draw over all modules, 96 and 98 of
  the control draw); by reading the RTL no legal stimulus reaches them, which
  is not proved.
- The RTL was changed once after the freeze, for a command accepted during a
  short core reset (see RTL freeze in the specification).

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

which runs the sign-off command's bench, coverage and mutant checks on the RTL.
`.ci/run` calls it, then builds the flow through global placement, proves the
placed netlist equal to the RTL, runs the early sign-off on the placed layout
and holds it to the floorplan and scan targets (`make ci-flow`).

`make signoff` rebuilds the level from a clean checkout to GDS, including the
ECO stage, and runs the sign-off command and the project's own reports (clock
trees, reset release, scan shift, four-state reset), then builds the
band-enable ECO on that layout (`make eco-fix`, `eco/eco.mk`) and signs it off
with `signoff/nueces_csc_eco.toml` from the patched copy;
`SIGNOFF_FLAGS=--release` applies the release bars. `.ci/run` also runs the
patched copy's bench (`make eco-test`). `make views` writes the hand-off views (GDS, LEF,
Liberty per mode and corner, netlist, SPEF, SDC) into `build/views` and reads
them back. `make tap-range` runs the bench at 12 and 16 taps, and `make nwell-cases` the
kit's well rules on small layouts of the replica SRAMs.

The project needs the sign-off command `signoff` installed on the machine; only
its SIGNOFF PASS counts as signed off. It also needs OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Yosys, KLayout and the IHP
SG13G2 kit in `$PDK_ROOT`. The synthesis, layout, simulation and equivalence
tools are named in `tools/`. `build/` is scratch space and is never committed.
