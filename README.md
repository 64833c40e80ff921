# Nueces-CSC

Nueces-CSC is the chirp-sliced multiband correlator of a distributed acoustic
sensing interrogator. It splits the coherent receiver's 12-bit I/Q samples into
four probe bands with a polyphase channelizer, compresses each band against its
chirp replica, realigns the bands by their launch offsets and sums them
coherently into one range profile per pulse, which leaves on a 32-bit
valid/ready stream. The block is controlled over AHB-Lite and has four clocks.
Two parts are built from the same sources: `nueces_csc` with 512 range bins and
ten SRAMs, on IHP SG13G2 at 120 MHz and, as a faster grade, at 133 MHz, and
`nueces_csc_long` with 1,024 bins for fibers up to 12.8 km, with twelve SRAMs,
at 120 MHz. Each is one flat level.

![layout](doc/images/layout.png)

The current release is 2.3 (revision 0x02, a metal-only ECO on the 2.2
layout), rebuilt from commit 7f07759; its mapping, patch and configurations
live in that commit. The main line holds the 3.0 sources, which carry revision
0x02 and revision 0x03 (a core reset during a stop keeps the windows closed)
for both parts, with the seven defects of the 3.0 sources mended (design
review, X1 to X7). On them the 512-bin part is signed off at both grades in the
run `release-3.0b-512` on commit 75a0d66 (SIGNOFF PASS for `nueces_csc` and
`nueces_csc_133`, every project report passing)
([runs/34-defects-of-3-0.rst](runs/34-defects-of-3-0.rst)). The long part
has been taken through a full pass again on the mended sources (`long-14`):
29 sign-off checks pass and the record failed only on its own pending row,
which that run made stale by writing the part's first record, so it is **not
yet signed off**.
Every release's changes are in [doc/releases.rst](doc/releases.rst).

## Releases

A release is rebuilt from the commit that its release run signed off: in a
clean clone, `git checkout COMMIT`, link or create an empty `build/` and run
`make signoff SIGNOFF_FLAGS=--release`. Only the main line is kept, so these
commits are the references.

| release | commit signed off | release run | what it is |
|---|---|---|---|
| 1.0 | 3aa5edd | `signoff-release`, [runs/12](runs/12-signoff-release.rst) | first release |
| 1.1 | b2874ae | `release-1.1`, [runs/16](runs/16-release-1-1.rst) | band enable as a functional ECO on the 1.0 layout |
| 2.0 | 1973e96 | `release-2.0`, [runs/19](runs/19-release-2-0.rst) | band enable in the sources, leaf clock gates, decap cells |
| 2.1 | 002f796 | `release-2.1`, [runs/23](runs/23-release-2-1.rst) | the 133 MHz grade |
| 2.2 | c4e0c85 | `release-2.2`, [runs/26](runs/26-release-2-2.rst) | spare cells with clock taps and a metal-programmable revision |
| 2.3 | 7f07759 | `release-2.3`, [runs/29](runs/29-release-2-3.rst) | revision 0x02, a metal-only ECO on the 2.2 layout |
| 3.0 | in progress | `release-3.0b-512` for the 512-bin part on 75a0d66 | two parts from one source, revision 0x03; the long part not yet signed off |

## Targets and results

Timing is the sign-off command's own, on its extraction, with 5% OCV and the
specified uncertainty. The 2.3 figures are from `release-2.3`, the 3.0
512-bin figures from `release-3.0b-512` (`nueces_csc` at 120 MHz and
`nueces_csc_133` at 133 MHz on one layout), and the long part's from
its full pass `long-14-signoff`, unless the last column says otherwise.

| target | required | 2.3 at 120 / 133 MHz | 3.0, 512 bins, 120 / 133 MHz | 3.0 long part, 120 MHz | source |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, PASS | PASS, PASS (30 passed each) | FAIL on the record alone: its pending row went stale (29 passed) | sign-off |
| power in the workload | at most 47.4 mW | 39.23 / 43.29 mW | 38.86 / 42.89 mW | 40.31 mW (no goal in its limits) | sign-off power, goals |
| core_clk setup, slow corner | slack >= 0 | +0.969 / +0.161 ns | +1.182 / +0.374 ns | +0.364 ns | sign-off slack |
| hold, every corner, both modes | slack >= 0 | +0.102 ns | +0.091 ns | +0.102 ns | sign-off slack |
| insertion delay core_clk / scan_clk | <= 3.0 / 2.7 ns | 2.663 / 2.529 ns | 2.129 / 2.302 ns | 2.378 / 2.516 ns | clock tree report |
| clock skew per domain | <= 0.6 ns | 0.453 ns | 0.427 ns | 0.465 ns | clock tree report |
| spare taps and resets | every cluster | 31 of 31 | 33 of 33 | 37 of 37 | clock tree report |
| recovery and removal, every reset pin | slack >= 0 | pass | pass | pass | reset release report |
| static IR drop | <= 3% per rail | 0.131 / 0.146% | 0.125 / 0.139% | 0.169% | sign-off ir |
| outline | 1.5:1 to 2:1 at 56% | 2295.84 x 1459.08 um | the same die | 3,090.72 x 1,602.72 um (1.93:1), 56.0% at the freeze | floorplan check, specification |
| throughput | <= 15.0 cycles a bin | 15.00 | 15.00 | 15.00 | bench workload |
| stop and restart, seeds 3, 11, 21, a marker lost only within 3 adc_clk periods of the restart | pass | RTL and final netlist | RTL and final netlist, both grades | the long part's two stop runs in its bench | `stop-restart-3.0b` |
| DRC, LVS, equivalence, gate-level simulation | clean | pass | pass (main rules) | pass (main and extra rules) | sign-off |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.64%; 28 of 30, 17 of 20 | 99.50%; 29 of 30, 17 of 20 | 99.50%; 28 of 30, 17 of 20 | sign-off |
| size | about 32,000 cells | 51,243 logic cells | 51,511 logic cells | 52,067 logic cells | sign-off size |

## Closed and open

Closed:

- 2.3 stays signed off and is rebuilt from 7f07759.
- The 3.0 sources: revision 0x02 and 0x03 in `rtl/`, the bench and the
  model for both parts, the bin count as one constant, ID and BIN_COUNT, the
  long part's window map; every wait on the core bounded against the
  time-out in both parts (specification, Waits against the time-out).
- The seven defects of the 3.0 sources (design review, X1 to X7): CTRL.RUN
  kept unless both resets overlap, one LOOP_GAIN value a loop, faint bins
  seeded instead of locking at zero, no adc_clk loss after an adc reset or a
  core stop, and the bus side and the core side of the register file
  crossing each other's resets only through synchronizers. Each has a bench
  check (X1 to X5) or the reset crossing check (X6, X7) that fails on the
  older RTL or on a mix with the fault (run record 34).
- The stop runs count markers from the fall of `core_stop_req` again and
  allow a loss only within three adc_clk periods of it (interface, Stop
  handshake); seeds 3, 11 and 21 meet it on the RTL and the final netlist at
  both grades.
- The 512-bin part on the mended sources: SIGNOFF PASS at both grades in
  `release-3.0b-512`, with the clock tree report passing on all 33 spare
  clusters, and the reset release, leaf gate, scan shift and four-state
  reports passing.
- The long part on the mended sources (`long-14`): 29 sign-off checks pass,
  among them DRC with the kit's extra rules, LVS, equivalence, gate-level
  simulation, coverage and mutants, and its first record row is in
  runs/signoff.csv; the project's clock tree report passes on all 37 spare
  clusters.
- The 3.0 review (doc/design_review.rst: L1 to L5, V1 to V7, W1 to W6, X1 to
  X7).

Open, with details in the records:

- Two reset races are known and not mended: a core reset can meet a RAM
  write in flight, and an adc reset reaches the channelizer through the FIFO
  read side. The reset crossing check lists them as open (1,562 paths in 58
  groups), and the specification states them (Memories, Resets).
- A core reset empties the first stage of the out-of-reset flag's
  synchronizer at once, so its second stage can sample that change anywhere
  in the hclk period and has one period less its logic to settle; no MTBF is
  derived for it.
- The restart loses up to 2.6 adc_clk periods of samples in simulation and up
  to 3.9 where the synchronizers resolve late (specification, core_clk
  stop); the stop runs allow 3 and never see a late synchronizer.
- Not covered by a bench check: the windows reopening 13 hclk cycles after a
  core reset that met a window access, and CLEAR_BUSY across a core reset
  (design review, W4). The bands test's own check for a lit bin at (0, 0) was
  never seen to fail: on the older arithmetic the scoreboard stops the run
  first (run record 34).
- Mutant survivors of `release-3.0b-512`: 11 (a replica wrapper's
  `read_done_q` without its synchronous reset, which every core reset holds
  for two edges, so it reads as equivalent, not proved), and 93, 97 and 99 of
  the control draw; 93 and 97 are older than 3.0.
- The reset crossing configuration's broad waiver of the core reset into
  `u_ahb_regs.u_core` has not been read register by register.
- The sign-off lock holds release 2.2's bench in `tb/`, and no lock item may be
  left open, so the 3.0 bench stands in `tb/bench/` and the locked files are
  not run. The lock should take the 3.0 bench.
- The long part is not signed off: its full pass failed only on its record's
  pending row, which the same run made stale by writing the first record; the
  row is gone, and a full run is still to show SIGNOFF PASS. Its limits hold
  no power goal, and its run used the bench before the last window check was
  added (run record 34).
- Not run on the 3.0 layouts: the kit's extra DRC rules on the 512-bin part,
  the tap range at 14 and 16 taps, the stricter antenna deck, `make
  spare-cases`.
- The reset column of `spare_taps.txt` names the reset net a spare flop had
  when the taps were chosen; later repairs can move the pin to another leaf
  of the same reset, which the clock tree report checks.
- Failed attempts on the way are in run record 34: the first mended build's
  spare taps, the first release run's floorplan check and the long part's
  first fanout.
- Carried from 2.x: a core_clk lost with no access in progress is seen only at
  the next waiting access; ripple adders worked around in synthesis; no glitch
  power in the figures; 51,511 logic cells against the 32,000 estimated.

## Building and testing

`make test` runs the sign-off command's lock, design, bench, coverage and
mutant checks on the RTL of both parts side by side, and the bench at the
133 MHz grade's clocks. CI's `.ci/run` calls it and then `make ci-flow`, which
takes both parts through global placement with equivalence, the early
sign-off, the floorplan, spare and scan targets, power cases and spare delays.

`make signoff` rebuilds the 512-bin part from a clean checkout to GDS, writes
the hand-off views at both grades, runs both of its sign-off configurations
and the project's reports at each grade's clocks, scan shift and four-state
reset, and then does the same for the long part (`make PART=long signoff`,
in `build/long`). `SIGNOFF_FLAGS=--release` applies the release bars to the
512-bin part, under which `signoff/pending` must hold nothing of it;
`SIGNOFF_LONG=0` leaves the long part out. A metal-only ECO is run by naming
its revision, patch and mapping (`eco/eco.mk`). The other targets are
described in the Makefile.

The project needs the sign-off command `signoff` installed, and only its
SIGNOFF PASS counts as signed off. It also needs OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Yosys, KLayout and the IHP
SG13G2 kit in `$PDK_ROOT`. See [tools/README.rst](tools/README.rst) for the
tools that run each step.

## Where things are

- `doc/`: the specification (`plan.rst`), `interface.rst`, `integration.rst`,
  `design_review.rst` and the release history (`releases.rst`)
- `runs/`: the table of runs and a record of each run that decided something
- `signoff/`: the sign-off configurations of both grades and of the long
  part, their locked limits, and `pending`
- `tb/bench/`: the testbench of both parts; the four files directly in `tb/`
  are release 2.2's bench as the sign-off lock holds it, which the 3.0 sources
  no longer pass (it expects revision 0x01)
- `eco/`: the metal-only ECO scripts
- `tools/`: the project's tools and their versions
- `build/`: scratch space, never committed
