Release run (signoff-release)
=============================

The release run rebuilt the block from a clean checkout of commit 3aa5edd
with an empty build folder and ran the whole sign-off under the release bars::

    git clone ... && cd nueces && ln -s EMPTY_FOLDER build
    make signoff SIGNOFF_FLAGS=--release

``make signoff`` ran synthesis, floorplan, placement, clock trees, global and
detailed route, the ECO stage, the GDS merge, the hand-off views with their
read-back, the layout picture, the sign-off command, and the project's clock
tree, reset release, scan shift and four-state reset checks. It took 31
minutes on eight threads and ended with exit status 0. The sign-off command
printed

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  bench        18 of 18 items passed, 35 s
   PASS  antenna      1 of 1 items passed, 84 s
   PASS  crossings    13 of 13 items passed, 84 s
   PASS  grid         7 of 7 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 121 s
   PASS  placement    3 of 3 items passed, 123 s
   PASS  coverage     3 of 3 items passed, 150 s
   PASS  parasitics   3 of 3 items passed, 193 s
   PASS  electrical   19 of 19 items passed, 195 s
   PASS  slack        42 of 42 items passed, 197 s
   PASS  corners      12 of 12 items passed, 202 s
   PASS  macros       15 of 15 items passed, 418 s
   PASS  clocks       16 of 16 items passed, 494 s
   PASS  constrained  19 of 19 items passed, 494 s
   PASS  exceptions   3 of 3 items passed, 499 s
   PASS  sdc          23 of 23 items passed, 499 s
   PASS  power        5 of 5 items passed, 567 s
   PASS  routing      6 of 6 items passed, 575 s
   PASS  rtl          7 of 7 items passed, 634 s
   PASS  gatesim      24 of 24 items passed, 664 s
   PASS  ir           2 of 2 items passed, 725 s
   PASS  lvs          12 of 12 items passed, 969 s
   PASS  drc          3 of 3 items passed, 1085 s
   PASS  mutants      2 of 2 items passed, 1103 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS nueces_csc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

and the project's own checks

.. code-block:: text

   views PASS
   clock trees PASS: 0 over a limit, 0 of 6 sections missing
   reset release PASS: 0 failing reset trees, 0 of 4 sections missing
   SCAN PASS      (8 chains: six of 1005 flops, 469 and 380, 0 mismatches)
   XPROP PASS

``runs/reports/signoff_release_excerpt.txt`` holds these lines, and the clock
tree and reset release reports are beside it.

Figures
-------

=================================== ================================================
figure                              signoff-release
=================================== ================================================
setup slack, func                   +0.378 ns slow, +2.231 typ, +3.012 fast
hold slack, func                    +0.120 ns slow, +0.091 typ, +0.053 fast
setup slack, shift (scan_clk 40 ns) +6.888 ns slow
hold slack, shift                   +0.053 ns fast
clock skew, worst sink spread       0.178 ns core_clk, 0.239 ns scan_clk (slow)
insertion, slow                     core_clk 1.867, adc_clk 1.177, hclk 0.885,
                                    scan_clk 1.970 ns
clock-path slew, worst              0.205 ns (scan_clk, slow), limit 0.5 ns
port skew                           0.104 ns
static IR drop                      0.133% VDD, 0.125% VSS (1.6 mV)
power, workload                     58.77 mW (typical corner)
logic cells                         48,024 (56,907 placed with buffers and taps)
cell area                           900,086 um2, 60.1% of the core with the macros
die                                 2295.84 x 1459.08 um (3,349,814 um2)
coverage                            98.98% of lines, 98.86% of branches
mutants                             27 of 30 (all), 18 of 20 (control)
global-route overflow               0
DRC, main and extra rules           0 markers outside the kit's SRAMs
LVS                                 pass, 331,335 instances and 57,440 nets
=================================== ================================================

The worst paths of core_clk:

======================================================= ======== =======================================
path (func)                                             slack ns limited by
======================================================= ======== =======================================
setup, slow: ``u_trace_2.u_macro`` to ``rd_data_q[11]`` +0.378   the RAM's port B read, 6.97 ns of 8.33
setup, slow: ``u_trace_2.u_macro`` to ``rd_data_q[5]``  +0.389   the same read path, another bit
setup, slow: ``u_trace_3.u_macro`` to ``rd_data_q[18]`` +0.407   the same read path in the next RAM
hold, fast: ``u_state_lo.wdata_q[29]`` to the RAM       +0.053   the RAM's data hold, met by delay cells
======================================================= ======== =======================================

On the read paths the RAM's clock pin sees its edge 0.10 ns after the
capturing register (1.77 against 1.67 ns), behind the delay buffer that the
flow adds for the write side's hold. The hold path is padded by the flow to
its 0.1 ns margin at its own estimate, and sign-off's extraction leaves
0.053 ns.

Mutants
-------

The mutant check of the release run reported

.. code-block:: text

   all : 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   control : 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)
   survivor 9 (all): rtl/sram_replica.sv:23: u_ahb_regs.u_core.u_run_sync.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_replica_3.read_done_q
   survivor 19 (all): rtl/fuse.sv:114: 'active && !lead[12]' stuck at 1, in the logic of u_fuse.band_overrun
   survivor 28 (all): rtl/corr.sv:475: u_corr_0.wr_active_q stuck at 1
   survivor 96 (control): rtl/fuse.sv:317: u_fuse.trace_pending stuck at 0 in 'assign busy = (stage != '0)', in the logic of u_fuse.busy
   survivor 98 (control): rtl/sram_replica.sv:22: u_replica_0.read_done_q stuck at 1

By reading the RTL, no legal stimulus tells these five from the design, which
was not proved. The replica read flag of 9 and 98 only loads a register that
the next read overwrites before any use. The gate of 19 only changes the start
branch, where every band is ready. ``wr_active`` of 28 is 0 only while the
band's count and fusion's position are both 0, where the sign test gives the
same flags. For 96 a stop cannot finish while a window read is outstanding,
except after a bus reset, and then nothing differs at the ports. Mutants 14,
16, 17, 91, 94, 101 and 111, which survived earlier draws or needed stimulus
that the bench lacked, are caught in this one.

What the run left out
---------------------

Under the release bars the sign-off command skips the kit's extra DRC rules on
a block of over 10,000 cells ("the kit's extra rules were not run"), and it
checks no density. The extra rules were therefore run on the same GDS with
``signoff run --only drc`` in an output folder of its own (see below). The
lock check is not applicable in a checkout that has no locked files beside it;
it passes in the project's own working copy. The DRC and LVS checks treat the
SRAMs as the kit's black boxes. Inside the replica RAMs the deck marks 264
places of rule NW.b1 (PWell width between NWell regions of different nets), in
the halves of the four RAMs that face each other; these lie in the kit's
layout, which sign-off does not check, and were not looked into further.

Extra DRC rules
---------------

The extra rules ran on the release run's GDS in a run of their own
(``signoff-release-drc-extra``, ``signoff run signoff/nueces_csc.toml -j 8
--only drc`` in the release checkout). It took 103 minutes, most of it in two
single-threaded parts of the extra rules, and found nothing outside the SRAMs:

.. code-block:: text

   gds/wires : 0 shapes of the database are missing from the GDS
   gds/cells : 0 cells differ between the GDS and the database
   deck : ran 862 KLayout rules; markers in .../drc_extra/drc
   PASS  drc          3 of 3 items passed, 6194 s

As in the release run, the only markers are the 264 NW.b1 places inside the
replica RAMs, and density was not checked.
