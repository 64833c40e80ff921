# Nueces-CSC

Nueces-CSC is the chirp-sliced multiband correlator of a distributed acoustic
sensing interrogator. It splits the coherent receiver's 12-bit I/Q samples into
four probe bands with a polyphase channelizer, compresses each band against its
chirp replica, realigns the bands by their launch offsets and sums them
coherently into one range profile of 512 bins per pulse, which leaves on a
32-bit valid/ready stream. The block is controlled over AHB-Lite. It is one flat level,
`nueces_csc`, on IHP SG13G2 at 120 MHz and, as a faster grade, at 133 MHz,
with four clocks and ten SRAMs.

![layout](doc/images/layout.png)

This is release 2.3, revision 0x02: a metal-only ECO on the 2.2 layout that
bounds a COMMAND write's wait on the core and reports either time-out in
IRQ_STATUS bit 3. It changes only Metal1 to Metal4 and Via1 to Via3, so 2.2
and 2.3 share their base masks and are told apart by `ID` bits 7:0
(0x01, 0x02). The release run `release-2.3` signed off the 2.2 layout and
revision 0x02 at both grades on commit 7f07759
([runs/29-release-2-3.rst](runs/29-release-2-3.rst)). Later commits change
documents only. Every release's changes are in
[doc/releases.rst](doc/releases.rst).

## Releases

A release is rebuilt from the commit that its release run signed off: in a
clean clone, `git checkout COMMIT`, link or create an empty `build/` and run
`make signoff SIGNOFF_FLAGS=--release`. Only the main line is kept, so these
commits are the references.

| release | commit signed off | release run | what it is |
|---|---|---|---|
| 1.0 | 3aa5edd | `signoff-release`, [runs/12-signoff-release.rst](runs/12-signoff-release.rst) | first release, SIGNOFF PASS under the release bars |
| 1.1 | b2874ae | `release-1.1`, [runs/16-release-1-1.rst](runs/16-release-1-1.rst) | band enable as a functional ECO on the 1.0 layout (`nueces_csc-eco`; its ECO build lives in that commit) |
| 2.0 | 1973e96 | `release-2.0`, [runs/19-release-2-0.rst](runs/19-release-2-0.rst) | band enable in the sources, leaf clock gates, decap cells, wider replica RAM gap |
| 2.1 | 002f796 | `release-2.1`, [runs/23-release-2-1.rst](runs/23-release-2-1.rst) | the 133 MHz grade: one layout signed off as `nueces_csc` and `nueces_csc_133` |
| 2.2 | c4e0c85 | `release-2.2`, [runs/26-release-2-2.rst](runs/26-release-2-2.rst) | spare cells with clock taps and a metal-programmable revision, the base for metal-only ECOs |
| 2.3 | 7f07759 | `release-2.3`, [runs/29-release-2-3.rst](runs/29-release-2-3.rst) | revision 0x02, a metal-only ECO on the 2.2 layout (`nueces_csc-eco`, `nueces_csc_133-eco`; the 2.2 layout is signed off in the same run) |

## Targets and results

Timing is the sign-off command's own, on its extraction, with 5% OCV and the
specified uncertainty. The 2.2 figures are from `release-2.2` (`nueces_csc`
at 120 MHz and `nueces_csc_133` at 133 MHz on the one layout), and the 2.3
figures from `release-2.3` (`nueces_csc-eco` and `nueces_csc_133-eco` on the
ECO layout), unless the last column says otherwise. Those of 2.1 are in the
release history.

| target | required | 2.2 at 120 MHz | 2.2 at 133 MHz | 2.3 at 120 / 133 MHz | source |
|---|---|---|---|---|---|
| power in the workload | at most 47.4 mW | 39.22 mW | 43.28 mW | 39.23 / 43.29 mW | sign-off power, goals |
| core_clk setup, slow corner | slack >= 0 at 8.333 / 7.5 ns | +0.969 ns | +0.161 ns | +0.969 / +0.161 ns | sign-off slack |
| hold, every corner, both modes | slack >= 0 | +0.102 ns | +0.102 ns | +0.102 / +0.102 ns | sign-off slack |
| gating checks at the leaf gates | slack >= 0 | setup +3.062 ns (slow), hold +0.212 ns (fast) | setup +2.254 ns (slow), hold +0.212 ns (fast) | setup +3.062 / +2.254 ns, hold +0.212 ns | clock gate report |
| recovery and removal, every reset pin, both modes, slow and fast | slack >= 0, every flop released within one core period | 938 pins, removal +0.330 ns, recovery +2.131 ns; 124 spare flop pins apart | 938 pins, removal +0.330 ns, recovery +1.323 ns (every flop released within 7.5 ns) | 940 pins with the two used spare flops, removal +0.330 ns, recovery +2.131 / +1.323 ns; 122 free spare flop pins apart | reset release report |
| clock skew per domain | <= 0.6 ns | 0.453 ns worst (core_clk and scan_clk, slow) | the same layout | 0.453 ns worst; hclk 0.029 ns with the two new sinks | clock tree report |
| insertion delay core_clk / others | <= 3.0 / 2.7 ns | 2.663 / 2.529 ns (scan_clk, slow) | the same layout | 2.663 / 2.529 ns | clock tree report |
| clock-path slew at every tree pin | <= 0.5 ns | 0.173 ns worst | the same layout | 0.173 ns worst | clock tree report |
| SRAM clock lead against the latest sink | within each pin's bound | 14 pins within their bounds, closest `u_state_hi` +0.333 of +0.349 ns | the same layout | 14 pins, closest `u_state_hi` +0.333 of +0.349 ns | clock tree report |
| spare clusters within reach | every point of a domain within 380 um (150 um in the `out_stream` column) | 31 clusters, worst 144 of 150 um (core_clk), 354 of 380 (adc_clk), 365 of 380 (hclk) | the same layout | free spares: the same | floorplan check on the final DEF |
| spare taps | a clock tap within 150 um for every branch of each cluster's domain, every spare reset on its domain's reset | 31 of 31 clusters | the same layout | 31 of 31; the used flops on two taps of `spare_hclk_01` (7 loads each) | clock tree report |
| starting utilization | 56% at the RTL freeze | 58.6% without the spares, 59.1% with them (above 56% because the die is frozen and the netlist grew) | the same layout | the same cells | floorplan check |
| spare cells | by kind | 1,178: 124 flops, 124 each NAND2, NOR2, inverter, 62 each AOI21, OAI21, mux2, XOR2, XNOR2, buf_4, diode, 248 tie-low | the same layout | 21 used (2 flops, 18 gates, 1 tie-low), 1,157 free | floorplan and spare checks |
| trace RAM read over two core cycles | assertion in every bench run | 12 of 12 runs | 12 of 12 runs | 12 of 12 runs | bench |
| throughput | <= 15.0 cycles a bin | 15.00 | 15.00 | 15.00 | bench workload |
| stop and restart, seeds 3, 11, 21 | pass | RTL and final netlist | RTL and final netlist | RTL and final netlist, both grades | `stop-restart-2.2`, `stop-restart-2.3`, sign-off gatesim |
| outline | die at most 3,350,000 um2 | 2295.84 x 1459.08 um, 3,349,814 um2 | the same | the same | sign-off goals |
| global route | no overflow | 0 (`spares-m4`) | the same | 53 nets rerouted on Metal1 to Metal4, none of them with a router violation | `make timing-classes`, ECO stage |
| static IR drop | <= 3% per rail | 0.131% | 0.146% | 0.131 / 0.146% | sign-off ir |
| DRC, kit deck, main and extra rules | no marker | 0 in every report, the well report included (862 rules, `drc-extra-2.2`) | the same layout | 0 in every report (862 rules, `drc-extra-2.3`) | sign-off drc |
| LVS | clean | pass | pass | pass | sign-off lvs |
| equivalence | final netlist equal to the RTL | pass | pass | pass, against the synthesized 0x02 RTL | sign-off equiv, rtl |
| coverage | 90% of lines and branches | 99.64% / 99.36% | 99.64% / 99.36% | 99.64% / 99.36% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 28 of 30, 17 of 20 | sign-off mutants |
| tap range | 14 and 16 taps pass | 24 runs | 24 runs | not run (the change touches no tap logic) | `tap-range-2.2` |
| size | about 32,000 cells | 51,243 logic cells, spares apart | the same | the same cells | sign-off size |
| base layers and held layers (Via4 to TopMetal2) | unchanged from 2.2 | - | - | unchanged; Metal1 to Metal4 and Via1 to Via3 changed | sign-off frozen, `make eco-compare` |
| cells added, removed, moved or resized | 0 | - | - | 0, 0, 0, 0 | sign-off frozen, goals |
| nets rerouted | at most the 53 of the mapping | - | - | 53: 37 functional, 2 clock taps, 11 tie, 3 revision | sign-off goals, `make eco-compare` |

The release bars skip the kit's extra DRC rules at this size, so they ran on
the same GDS in `drc-extra-2.2` (runs/26) and `drc-extra-2.3` (runs/28).

## Closed and open

Closed for 2.2 and 2.3 at both grades:

- every sign-off check of all four configurations, the project's reports on
  both layouts at each grade's clocks, and the power goal
- revision 0x02 on the 2.2 base masks: nothing added, removed or moved, the
  base layers and Via4 to TopMetal2 unchanged, 53 nets rerouted as mapped
- the floorplan, spare and scan targets on both final DEFs, scan shift and
  four-state reset (the 2.2 RTL and the 0x02 netlist)
- stop and restart (seeds 3, 11, 21), the kit's extra DRC rules on both
  GDS, the tap range at 14 and 16 taps (2.2), and the hand-off views of both
  layouts with read-back
- the depth of the 2.2 trees traced to the spare flops as sinks (runs/27)
- `signoff/pending` is empty

Open, with details in the records:

- The first 2.3 release run (50819bc) failed both ECO configurations because
  the sign-off target did not synthesize the patched RTL; fixed in 7f07759
  and the run repeated (runs/29).
- A core reset during a stop, with core_clk stopped, reopens the windows and
  APPLY on the bus side while the core stays in reset, so accesses then end by
  the time-out and set CORE_TIMEOUT (interface, Waits on the core). A later
  base release can keep the window closed with the stop request.
- A core_clk lost with no access in progress is still seen only at the next
  waiting access.
- The two used spare flops are not scanned, which also hides the stuck-at-1
  faults of the 2.2 interrupt logic at the `irq` flop; the cells that 0x02
  replaced stay in the layout, open or constant (specification, Revision
  0x02).
- The first 0x02 bench failed the stop run at seed 21 at 120 MHz on a check
  that counted only changed state words; the check was corrected (runs/28).
  The 2.2 bench keeps that weakness, which its seeds do not reach.
- The trees stay 0.49 ns deeper than in 2.1 (core_clk 2.663 ns, scan_clk
  2.529 of 2.7 ns). Building them without the spare sinks would gain about
  0.45 and 0.23 ns but changes base layers (runs/27). Setup at 133 MHz is
  +0.161 ns on a fusion path from the `u_state_hi` read data.
- The column east of the replica block is 6% full; a later base release can
  give it to the band regions and relieve the channelizer's 65% (specification,
  Floorplan).
- A level of spare logic costs 0.79 ns at the 380 um reach; the event counters
  of `ahb_regs`'s core half need a cluster within about 300 um, and two-level
  changes on `clkctl` or `out_stream` a nearer one. Spare flops carry only
  their domain's main reset, and the ungated core branch has taps only by the
  clock root.
- The ECO stage's hold target comes from one layout, and it removes decap
  cells by the drivers (2.13 nF left against 2.43 nF in 2.0).
- `make spare-cases` needs a full build and is not in CI; the tap range and
  the kit's stricter antenna deck were not run on revision 0x02.
- From 2.1: ripple adders worked around in synthesis, B3 of the band-enable
  review not in the bench, a power-only gate enable forced on not caught,
  mutant survivors with none proved unreachable, no glitch power in the
  figures, and 51,243 logic cells against 32,000 estimated.

## Building and testing

`make test` runs the sign-off command's bench, coverage and mutant checks on
the RTL, the bench at the 133 MHz grade's clocks, and the same on the patched
copy of revision 0x02. CI's `.ci/run` calls it
and then `make ci-flow` (the flow to global placement, equivalence, early
sign-off, floorplan, spare and scan targets, power cases and spare delays).

`make signoff` rebuilds the level from a clean checkout to GDS, runs the
metal-only ECO of revision 0x02 on it (`eco/`), writes the hand-off views of
both layouts and runs all four sign-off configurations, then the project's
reports on both layouts at each grade's clocks, scan shift and four-state
reset.
`SIGNOFF_FLAGS=--release` applies the release bars, under which
`signoff/pending` must be empty. The clock periods and the other targets
(`views`, `tap-range`, `spare-cases`, `image`, `spare-image` and more) are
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
- `signoff/`: the sign-off configurations of both grades and of revision
  0x02, and `pending`
- `eco/`: revision 0x02, its spare mapping, patch and ECO stage
- `tools/`: the project's tools and their versions
- `build/`: scratch space, never committed
