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
for both parts, with the defects of the 3.0 sources mended (design review,
X1 to X10), the reset races of the RAM write side and the FIFO read side and
the replica window wait of a 14-tap build among them. On them the 512-bin
part is signed off at both grades in the run `release-3.0d-512` on commit
92a86d9 (SIGNOFF PASS for `nueces_csc` and `nueces_csc_133`, every project
report passing), and the long part in its first release run,
`long-16-release` on the same commit (SIGNOFF PASS for `nueces_csc_long`
with its record compared, every project report passing)
([runs/36-replica-window-wait.rst](runs/36-replica-window-wait.rst)).
Every release's changes are in [doc/releases.rst](doc/releases.rst).

## Releases

A release is rebuilt from the commit that its release run signed off: in a
clean clone, `git checkout COMMIT`, link or create an empty `build/` and run
`make signoff SIGNOFF_FLAGS=--release`, and for the long part `make signoff
PART=long SIGNOFF_FLAGS=--release`. Only the main line is kept, so these
commits are the references.

| release | commit signed off | release run | what it is |
|---|---|---|---|
| 1.0 | 3aa5edd | `signoff-release`, [runs/12](runs/12-signoff-release.rst) | first release |
| 1.1 | b2874ae | `release-1.1`, [runs/16](runs/16-release-1-1.rst) | band enable as a functional ECO on the 1.0 layout |
| 2.0 | 1973e96 | `release-2.0`, [runs/19](runs/19-release-2-0.rst) | band enable in the sources, leaf clock gates, decap cells |
| 2.1 | 002f796 | `release-2.1`, [runs/23](runs/23-release-2-1.rst) | the 133 MHz grade |
| 2.2 | c4e0c85 | `release-2.2`, [runs/26](runs/26-release-2-2.rst) | spare cells with clock taps and a metal-programmable revision |
| 2.3 | 7f07759 | `release-2.3`, [runs/29](runs/29-release-2-3.rst) | revision 0x02, a metal-only ECO on the 2.2 layout |
| 3.0 | in progress | `release-3.0d-512` for the 512-bin part and `long-16-release` for the long part, both on 92a86d9 | two parts from one source, revision 0x03 |

## Targets and results

Timing is the sign-off command's own, on its extraction, with 5% OCV and the
specified uncertainty. The 2.3 figures are from `release-2.3`, the 3.0
512-bin figures from `release-3.0d-512` (`nueces_csc` at 120 MHz and
`nueces_csc_133` at 133 MHz on one layout), and the long part's from
its release run `long-16-release`, unless the last column says otherwise.

| target | required | 2.3 at 120 / 133 MHz | 3.0, 512 bins, 120 / 133 MHz | 3.0 long part, 120 MHz | source |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, PASS | PASS, PASS (30 passed each) | PASS (30 passed, record compared) | sign-off |
| power in the workload | at most 47.4 mW | 39.23 / 43.29 mW | 38.93 / 42.97 mW | 40.33 mW (no goal in its limits) | sign-off power, goals |
| core_clk setup, slow corner | slack >= 0 | +0.969 / +0.161 ns | +1.129 / +0.321 ns | +0.230 ns | sign-off slack |
| hold, every corner, both modes | slack >= 0 | +0.102 ns | +0.096 ns | +0.088 ns | sign-off slack |
| insertion delay core_clk / scan_clk | <= 3.0 / 2.7 ns | 2.663 / 2.529 ns | 2.490 / 2.368 ns | 2.439 / 2.624 ns | clock tree report |
| clock skew per domain | <= 0.6 ns | 0.453 ns | 0.429 ns | 0.332 ns | clock tree report |
| spare taps and resets | every cluster | 31 of 31 | 35 of 35 | 37 of 37 | clock tree report |
| recovery and removal, every reset pin | slack >= 0 | pass | pass | pass | reset release report |
| static IR drop | <= 3% per rail | 0.131 / 0.146% | 0.118 / 0.131% | 0.119% | sign-off ir |
| outline | 1.5:1 to 2:1 at 56% | 2295.84 x 1459.08 um | the same die | 3,090.72 x 1,602.72 um (1.93:1), 56.0% at the freeze | floorplan check, specification |
| throughput | <= 15.0 cycles a bin | 15.00 | 15.00 | 15.00 | bench workload |
| replica window read, adc_clk 6.9% fast, stops withdrawn | OKAY within 5 hclk cycles and 13 + TAPS core cycles, counted in hclk cycles | not checked | pass at 8 taps, both grades; 13, 14 and 16 taps in `tap-range-3.0d` | pass at 8 taps | bench ppm run (`replica_wait`) |
| stop and restart, seeds 3, 11, 21, a marker lost only within 3 adc_clk periods of the restart | pass | RTL and final netlist | RTL and final netlist, both grades | the long part's two stop runs in its bench | `stop-restart-3.0c` (same netlist), the bench of `release-3.0d-512` |
| DRC, LVS, equivalence, gate-level simulation | clean | pass | pass (main rules) | pass (main rules; extra rules in `long-15-signoff` on the same layout) | sign-off |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.64%; 28 of 30, 17 of 20 | 99.50%; 29 of 30, 18 of 20 | 99.51%; 29 of 30, 18 of 20 | sign-off |
| size | about 32,000 cells | 51,243 logic cells | 51,774 logic cells | 52,087 logic cells | sign-off size |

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
- The reset races of the RAM write side and the FIFO read side (design
  review, X8, X9): every flop that forms a RAM wrapper's request takes the
  core reset as a synchronous clear, and the FIFO read side clears
  synchronously from a synchronizer on the gated core clock. With nothing
  listed open, the reset crossing check fails on the older netlist (1,883
  unwaived paths) and passes on both parts and on a 16-tap build (run record
  35).
- The stop acknowledge is bounded over the accepted tap counts (interface,
  Stop handshake).
- The replica window wait of a 14-tap build (design review, X10): the pair
  of MACs is built from 14 taps, so a replica window access waits at most
  TAPS core cycles at every tap count from 8 to 16 (specification, Waits
  against the time-out). The ppm run's `replica_wait` part holds every read
  to that bound with adc_clk 6.9% fast and after stops withdrawn before the
  acknowledge; it fails on the older RTL at 14 taps (436 wait states against
  19) and passes at 8 taps and, in the tap range, at 13, 14 and 16 (run
  record 36).
- The stop runs count markers from the fall of `core_stop_req` again and
  allow a loss only within three adc_clk periods of it (interface, Stop
  handshake); seeds 3, 11 and 21 meet it on the RTL and the final netlist at
  both grades.
- The 512-bin part on the mended sources: SIGNOFF PASS at both grades in
  `release-3.0d-512` on 92a86d9, with the clock tree report passing on all
  35 spare clusters, and the reset release, leaf gate, scan shift and
  four-state reports passing. Its layout is that of `release-3.0c-512` byte
  for byte, since the 8-tap netlist did not change.
- The long part on the same sources: its first release run,
  `long-16-release` on 92a86d9, SIGNOFF PASS with 30 checks passed and its
  record compared against the rows of `long-15-signoff`, on the layout of
  that run byte for byte; the project's clock tree report passes on all 37
  spare clusters, and the reset release, leaf gate, scan shift and
  four-state reports pass. The kit's extra DRC rules, which a release run
  does not run, passed on the same layout in `long-15-signoff`.
- The 3.0 review (doc/design_review.rst: L1 to L5, V1 to V7, W1 to W6, X1 to
  X10).

Open, with details in the records:

- A core reset empties the first stage of the out-of-reset flag's
  synchronizer at once, so its second stage can sample that change anywhere
  in the hclk period and has one period less its logic to settle; no MTBF is
  derived for it. Likewise the RAM enables, the flops that form RAM requests
  and the FIFO read side sample their reset's asynchronous assertion as a
  synchronous clear, and no MTBF is derived for a metastable value there.
- The stop test has a race in the bench: after a withdrawn stop it reads
  state words in two halves from bins that fusion can write between them,
  because it takes bins only 64 ahead of the port. A 14-tap build with the
  pair of MACs fails on it at seed 18 at 133 MHz (seeds 5, 16, 18 and 22
  tried at each grade), and a copy of the bench that reads bins the port has
  shown passes. With one MAC at 14 taps it failed at seeds 16, 18 and 22,
  and seed 5 failed on bin 0 of a pulse after a core reset during a stop, a
  cause not found and not seen again with the pair. The 8-tap build passes.
  The stop test is unchanged (run records 35 and 36).
- The `replica_wait` check stays about three wait states inside its bound on
  the mended RTL, so a launch that loses one or two cycles passes it: a
  mutant of `win_launch` that waits for the reads to end survives at 8 taps
  and is killed at 13 (run record 36).
- The restart loses up to 2.6 adc_clk periods of samples in simulation and up
  to 3.9 where the synchronizers resolve late (specification, core_clk
  stop); the stop runs allow 3 and never see a late synchronizer.
- Not covered by a bench check: the windows reopening 13 hclk cycles after a
  core reset that met a window access, and CLEAR_BUSY across a core reset
  (design review, W4). The bands test's own check for a lit bin at (0, 0) was
  never seen to fail: on the older arithmetic the scoreboard stops the run
  first (run record 34).
- Mutant survivors of `release-3.0d-512` and `long-16-release`, the same as
  in `release-3.0c-512`: 11 of the whole draw (a replica
  wrapper's `read_done_q` without its synchronous reset, which every core
  reset holds for two edges, so it reads as equivalent, not proved), and 96
  (fusion's busy flag without the pending trace window read) and 98 (a
  replica wrapper's `read_done_q` held at 1) of the control draw; no test was
  added for them.
- The reset crossing configuration's broad waiver of the core reset into
  `u_ahb_regs.u_core` has not been read register by register.
- The sign-off lock holds release 2.2's bench in `tb/`, and no lock item may be
  left open, so the 3.0 bench stands in `tb/bench/` and the locked files are
  not run. The lock should take the 3.0 bench.
- The long part's limits hold no power goal.
- Not run on the 3.0 layouts: the kit's extra DRC rules on the 512-bin part,
  the stricter antenna deck, `make spare-cases`. The tap range runs the bench
  only, not the layouts: 72 of 72 runs at 13, 14 and 16 taps with both of
  the 512-bin part's design files (`tap-range-3.0d`). `scripts/tap_range.sh`
  stops on `design_long.json`, whose defines it does not read, so the long
  part's bench ran at 14 taps only in part, outside the script (run record
  36).
- The reset column of `spare_taps.txt` names the reset net a spare flop had
  when the taps were chosen; later repairs can move the pin to another leaf
  of the same reset, which the clock tree report checks.
- Failed attempts on the way are in run records 34 and 35 (none in 36): the first mended
  build's spare taps, the first release run's floorplan check, the long
  part's first fanout, and a release run that asked to write the record,
  which the sign-off command refuses.
- Carried from 2.x: a core_clk lost with no access in progress is seen only at
  the next waiting access; ripple adders worked around in synthesis; no glitch
  power in the figures; 51,774 logic cells against the 32,000 estimated.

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
- `eco/`: the metal-only ECO procedure and scripts, which the 3.0 layouts do
  not use; release 2.3's ECO runs from them at commit 7f07759
- `tools/`: the project's tools and their versions
- `build/`: scratch space, never committed
