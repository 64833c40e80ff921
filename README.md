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

RESULTS_TABLE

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
