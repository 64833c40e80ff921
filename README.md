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

**Status: not signed off.** See the table of targets and `signoff/pending`.

## Targets and results

Figures are from the sign-off run `signoff-frozen` (runs/06-signoff-frozen.rst)
on the layout rebuilt from the frozen RTL, unless the last column names
another run. Timing is the sign-off command's own, on its extraction, with 5%
OCV and 3% setup uncertainty.

| target | required | measured | run |
|---|---|---|---|
| core_clk setup, slow corner, func | 8.333 ns, slack >= 0 | +0.347 ns | signoff-frozen |
| hold, fast corner, both modes | slack >= 0 | +0.041 ns | signoff-frozen |
| shift mode setup (scan_clk 40 ns) | slack >= 0 | +7.29 ns | signoff-frozen |
| recovery and removal, every reset pin | slack >= 0 | pass, both modes, slow and fast | reset release report, signoff-frozen layout |
| clock skew per domain | <= 0.6 ns | 0.197 ns worst (scan_clk) | clock tree report, signoff-frozen layout |
| insertion delay core_clk / others | <= 3.0 / 2.7 ns | 1.85 / 1.99 ns | clock tree report, signoff-frozen layout |
| port budgets (ADC, AHB, fused stream) | as specified | pass, port skew 0.073 ns | signoff-frozen |
| throughput | <= 15.0 cycles a bin | 15.00 | bench workload |
| outline | rectangle 1.5:1 to 2:1 | 2295.84 x 1459.08 um die, 1.60:1 core | signoff-frozen |
| starting utilization | 56% | 55.9% at the floorplan, 60.0% final | ci-flow check, signoff-frozen |
| signal layers | Metal1 to Metal5, TopMetal2 empty | no wire above Metal5 | signoff-frozen |
| static IR drop | <= 3% per rail | 0.09% (fed at the TopMetal1 pins) | signoff-frozen |
| DRC (kit deck, main and extra rules) | no marker | 0 | signoff-whole-500 |
| LVS | clean | pass | signoff-frozen |
| size | about 32,000 cells | 47,879 logic cells | signoff-frozen |
| power (workload) | reported | 58.5 mW | signoff-frozen |
| mutants | 26 of 30, 14 of 20 control | 25 of 30, 14 of 20 | mutant check on the final bench |

The open items are listed in `signoff/pending` and in the runs' records.
The block is not signed off: the mutant bar over all modules is one short, and DRC was last
run on the previous layout (the flow only changed the clock tree's repeater
distance since). RTL freeze is at commit 1ea8b94.

## Documents

- `doc/plan.rst`: the specification (function, schedule, memories, clocks,
  resets, floorplan).
- `doc/interface.rst`: ports, registers, RAM windows and the outcome of every
  request collision.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the plan review and the run that covers each case.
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
trees, reset release, scan shift, four-state reset). `make views` writes the
hand-off views (GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC) into
`build/views`.

The project needs the sign-off command `signoff` installed on the machine; only
its SIGNOFF PASS counts as signed off. It also needs OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Yosys, KLayout and the IHP
SG13G2 kit in `$PDK_ROOT`. The synthesis, layout, simulation and equivalence
tools are named in `tools/`. `build/` is scratch space and is never committed.
