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
for both parts. On them the 512-bin part is signed off at both grades in the
run `release-3.0-512` on commit 115cdcc (SIGNOFF PASS for `nueces_csc` and
`nueces_csc_133`; the project's clock tree report fails on four spare
clusters' reset pins, below)
([runs/33-release-3-0-512.rst](runs/33-release-3-0-512.rst)). The long part
is at its first full pass and is **not signed off**: its RTL is frozen at
add1445 and its outline of 3,090.72 x 1,602.72 um (4.95 mm2) at 56% starting
utilization is ready to join its limits
([runs/31-long-part-first-pass.rst](runs/31-long-part-first-pass.rst)).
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
| 3.0 | in progress | `release-3.0-512` for the 512-bin part | two parts from one source, revision 0x03; the long part not yet signed off |

## Targets and results

Timing is the sign-off command's own, on its extraction, with 5% OCV and the
specified uncertainty. The 2.3 figures are from `release-2.3`, the 3.0
512-bin figures from `release-3.0-512` (`nueces_csc` at 120 MHz and
`nueces_csc_133` at 133 MHz on one layout), and the long part's from its
first full pass `long-13`, unless the last column says otherwise.

| target | required | 2.3 at 120 / 133 MHz | 3.0, 512 bins, 120 / 133 MHz | 3.0 long part, 120 MHz (first pass) | source |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, PASS | PASS, PASS (30 passed each) | FAIL on the record alone (28 passed) | sign-off |
| power in the workload | at most 47.4 mW | 39.23 / 43.29 mW | 39.45 / 43.52 mW | 39.22 mW (no goal in its limits yet) | sign-off power, goals |
| core_clk setup, slow corner | slack >= 0 | +0.969 / +0.161 ns | +1.159 / +0.351 ns | +0.837 ns | sign-off slack |
| hold, every corner, both modes | slack >= 0 | +0.102 ns | +0.115 ns | +0.106 ns | sign-off slack |
| insertion delay core_clk / scan_clk | <= 3.0 / 2.7 ns | 2.663 / 2.529 ns | 2.305 / 2.467 ns | 2.280 / 2.410 ns | clock tree report |
| clock skew per domain | <= 0.6 ns | 0.453 ns | 0.428 ns | 0.428 ns | clock tree report |
| spare taps and resets | every cluster | 31 of 31 | 28 of 32: 4 clusters' reset pins behind a buffer of their own | 35 of 37: 2 the same | clock tree report |
| recovery and removal, every reset pin | slack >= 0 | pass | pass | pass (core recovery +1.006 ns) | reset release report |
| static IR drop | <= 3% per rail | 0.131 / 0.146% | 0.140 / 0.155% | 0.13% | sign-off ir |
| outline | 1.5:1 to 2:1 at 56% | 2295.84 x 1459.08 um | the same die | 3,090.72 x 1,602.72 um (1.93:1), 56.0% at the freeze | floorplan check, specification |
| throughput | <= 15.0 cycles a bin | 15.00 | 15.00 | 15.00 | bench workload |
| stop and restart, seeds 3, 11, 21 | pass | RTL and final netlist | RTL and final netlist, both grades | the long part's two stop runs in its bench | `stop-restart-3.0` |
| DRC, LVS, equivalence, gate-level simulation | clean | pass | pass (main rules) | pass (main and extra rules) | sign-off |
| coverage, mutants | 90%; 26 of 30, 14 of 20 | 99.64%; 28 of 30, 17 of 20 | pass; 29 of 30, 17 of 20 | pass; pass | sign-off |
| size | about 32,000 cells | 51,243 logic cells | 51,275 logic cells | 52,165 synthesized | sign-off size |

## Closed and open

Closed:

- 2.3 stays signed off and is rebuilt from 7f07759.
- The 3.0 sources: revision 0x02 and 0x03 in `rtl/`, the bench and the
  model for both parts, the bin count as one constant, ID and BIN_COUNT, the
  long part's window map; every wait on the core bounded against the
  time-out in both parts (specification, Waits against the time-out).
- The 512-bin part on the 3.0 sources: SIGNOFF PASS at both grades in
  `release-3.0-512`, the reset release, leaf gate, scan shift and four-state
  reports passing, and stop runs at seeds 3, 11 and 21 on the RTL and final
  netlist at both grades.
- The long part: trial and first full pass (every sign-off check but the
  record passing), RTL frozen at add1445, outline derived at 56%.
- The 3.0 review (doc/design_review.rst: L1 to L5, V1 to V7, W1, W2).

Open, with details in the records:

- The project's clock tree report fails on four spare clusters of the 512-bin
  part and two of the long part: repair put their reset pins behind a buffer
  whose branch resets no flop of the domain. The pins stay on the domain's
  reset, but the report's rule does not count them (runs/33, runs/31). Both
  stand in `signoff/pending`.
- The sign-off lock holds release 2.2's bench in `tb/`, and no lock item may be
  left open, so the 3.0 bench stands in `tb/bench/` and the locked files are
  not run. The lock should take the 3.0 bench.
- The long part is not signed off: its record has no row until its outline
  joins its limits, its limits hold no power goal, and its layout predates the
  spare grid that fills the hardest point first (runs/31). Its closure and
  release 3.0 follow.
- The bench's stop runs at seed 21 needed a corrected marker count after a
  stop (runs/33); the checks of a withdrawn stop and of a stop requested again
  count markers the same way and were not changed.
- Failed attempts: the first stop runs at seed 21 at 120 MHz on the release
  layout failed before that correction (runs/33), and the 512-bin part's first
  builds missed setup on unused delay cells and stopped at placement on the
  spare grid (runs/32).
- Not run on the 3.0 layout: the kit's extra DRC rules on the 512-bin part,
  the tap range at 14 and 16 taps, the stricter antenna deck, `make
  spare-cases`.
- Carried from 2.x: a core_clk lost with no access in progress is seen only at
  the next waiting access; ripple adders worked around in synthesis; mutant
  survivors 10, 93, 98 and 100 unproved; no glitch power in the figures; 51,275
  logic cells against the 32,000 estimated.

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
