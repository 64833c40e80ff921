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

**Release 2.0, in progress: band enable in the sources, clock gating and
power recovery.** The band-enable change of 1.1 (register BAND_ENABLE at
0x0058, reset 0xF; the clock controller's flush only after an acknowledge; ID
0x4E430101) is now part of the RTL, model, bench and constraints, so the main
line builds it from synthesis on. The targets below are still those of 1.1.

**Releases 1.0 and 1.1** are rebuilt from their tags with `make signoff
SIGNOFF_FLAGS=--release`, as their release runs were: tag v1.0 (release run
`signoff-release`, runs/12-signoff-release.rst) and tag v1.1 (release run
`release-1.1`, runs/16-release-1-1.rst: 1.1 was a functional ECO on the 1.0
layout, `nueces_csc-eco`, and its ECO build lives in that tag).

![1.1 ECO layout](doc/images/layout_eco.png)

## Targets and results

Timing is the sign-off command's own, on its extraction, with 5% OCV and the
specified uncertainty. The 1.1 column is from the 1.1 release run `release-1.1`
on the ECO layout, the 1.0 column from `signoff-release`, unless the last
column says otherwise.

| target | required | 1.1 (ECO layout) | 1.0 | source |
|---|---|---|---|---|
| core_clk setup, slow corner, func | 8.333 ns, slack >= 0 | +0.191 ns | +0.378 ns | sign-off slack |
| hold, every corner, both modes | slack >= 0 | +0.105 ns (shift, fast) | +0.053 ns (fast) | sign-off slack |
| shift mode setup (scan_clk 40 ns) | slack >= 0 | +6.77 ns | +6.89 ns | sign-off slack |
| recovery and removal, every reset pin | slack >= 0, both modes, slow and fast | 914 pins pass, thinnest removal +0.162 ns | 893 pins, +0.163 ns (`views-rc`) | reset release report |
| clock skew per domain | <= 0.6 ns | 0.214 ns worst (scan_clk, slow) | 0.207 ns (`views-rc`) | clock tree report |
| insertion delay core_clk / others | <= 3.0 / 2.7 ns | 2.001 / 2.069 ns (slow) | 1.985 / 2.055 ns (`views-rc`) | clock tree report |
| clock-path slew at every tree pin | <= 0.5 ns, every corner and mode | 0.212 ns worst | 0.212 ns (`views-rc`) | clock tree report |
| port budgets (ADC, AHB, fused stream) | as specified | pass, port skew 0.109 ns | pass, 0.104 ns | sign-off clocks, sdc |
| throughput | <= 15.0 cycles a bin | 15.00 | 15.00 | bench workload |
| outline | 1.5:1 to 2:1, die at most 3,350,000 um2 | 2295.84 x 1459.08 um, 3,349,814 um2 | the same | sign-off goals |
| utilization, final | reported | 60.4% | 60.1% | sign-off placement |
| signal layers | Metal1 to Metal5, TopMetal2 empty | no wire above Metal5 | the same | sign-off routing |
| global route | no overflow | 5 tracks over derated capacity (ECO routes, see open items) | 0 | runs/15, `make grt` |
| static IR drop | <= 3% per rail | 0.133% (fed at the TopMetal1 pins) | 0.133% | sign-off ir |
| DRC, kit deck, main and extra rules | no marker | 0 (862 rules, `eco-drc-extra`) | 0 (862 rules) | sign-off drc |
| LVS | clean | pass | pass | sign-off lvs |
| equivalence | final netlist equal to the RTL | pass (patched RTL) | pass | sign-off equiv |
| unchanged 1.0 layout | only listed changes | pass: 392 removed, 6 moved, 43 clock tree cells added, all listed | n/a | sign-off frozen |
| size of the change | goals from the global-route trial | 1,483 added, 392 removed, 128 resized, 6 moved, 3,899 nets rerouted | n/a | sign-off goals |
| coverage | 90% of lines and branches | 99.64% / 99.34% | 98.98% / 98.86% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | sign-off mutants |
| size | about 32,000 cells | 48,186 logic cells | 48,024 | sign-off size |
| power (workload) | reported | 59.2 mW | 58.8 mW | sign-off power |

Under the release bars the sign-off command skips the kit's extra DRC rules on a
block of this size, so they ran on the same GDS in runs of their own
(`signoff-release-drc-extra` for 1.0, `eco-drc-extra` for 1.1, 0 markers
each).

## What changed from 1.0

- RTL, model and bench: BAND_ENABLE and its path to fusion (per-pulse band
  set, masked band words, phasor held on a disabled band, all-zero rule over
  the enabled bands), ID 0x4E430101, and the clock controller's flush only
  after an acknowledge. Constraints: the applied band enable joins the held
  handshake data.
- Layout: 648 cells inserted (605 logic, 29 scan flops, 14 clock leaf
  buffers), 392 1.0 cells removed, 835 repair cells, 128 1.0 cells resized,
  6 of them moved; all other 1.0 cells in place; pins, outline, supply grid
  and clock roots unchanged.
- Views: new Liberty, netlist, SPEF, SDC and GDS; the LEF's pins and outline
  are those of 1.0 (doc/integration.rst, Views of release 1.1).

## Closed and open

Closed: every sign-off check of the 1.1 release run on the ECO layout and the
project's own checks on both layouts; the corrections to 1.0 (hand-off SPEF and
models at sign-off's RC corners, runs/10; NW.b1 markers at the replica SRAMs
traced to the sign-off decks' black-box cut of the kit RAM, runs/13; stale
records; the stop-withdrawal outcome, doc/interface.rst; timing-driven
placement's cause, runs/14). The design review of band enable (E1 to E5, B1
to B10) is in doc/design_review.rst.

Open, and listed in the records:

- The ECO's global routes end 5 tracks over the derated capacity, and
  detailed routing was started on them (it ended with 0 violations); the
  project's rule is no overflow before detailed routing (runs/15).
- `signoff/pending` (1.0 configuration): the two stop runs of the 1.0 bench
  and their gate-level runs fail on the withdrawn stop request, so coverage and
  mutants can't run on the 1.0 RTL. 1.1 fixes it; 1.0 stays as released.
- B3 of the review (an APPLY within 1 us of a frame marker lands on either
  pulse) is specified and not run by the bench.
- The cone finder leaves 700 unchanged multiplier endpoints to random
  simulation; the sign-off equivalence check proves the whole ECO netlist.
- The block has 48,186 logic cells against the estimate of 32,000 (see Size
  in the specification).
- Five mutants survive on each release (9, 19, 28/29, 96, 98: the corr
  write-active mutant has number 28 in the 1.0 draw and 29 in the 1.1 draw);
  by reading the RTL no legal stimulus reaches them, which is not proved.
- The RTL was changed once after the 1.0 freeze, for a command accepted during
  a short core reset (see RTL freeze in the specification).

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
ECO stage (the flow's last timing repairs on the routed database), writes the
hand-off views and runs the sign-off command and the project's own reports
(clock trees, reset release, scan shift, four-state reset).
`SIGNOFF_FLAGS=--release` applies the release bars, under which nothing may be
open in `signoff/pending`. `make views` writes the hand-off views (GDS, LEF,
Liberty per mode and corner, netlist, SPEF, SDC) and reads them back. `make
tap-range` runs the bench at 12 and 16 taps, and `make nwell-cases` the kit's
well rules on small layouts of the replica SRAMs.

The project needs the sign-off command `signoff` installed on the machine; only
its SIGNOFF PASS counts as signed off. It also needs OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Yosys, KLayout and the IHP
SG13G2 kit in `$PDK_ROOT`. The synthesis, layout, simulation and equivalence
tools are named in `tools/`. `build/` is scratch space and is never committed.
