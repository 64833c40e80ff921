Power recovery for release 2.0 (power-base to gated-outline)
============================================================

Release 2.0 must use at most 47.4 mW in the testbench's workload, 80% of the
59.22 mW of release 1.1, with every other target of 1.1 held. The plan is the
Power section of the specification; this record gives the runs behind it.
Every figure is the sign-off command's own power check (the workload run on
the final netlist with its extracted parasitics, typical corner), summed by
``scripts/power_breakdown.py``.

Baseline
--------

Run ``power-base`` laid out the 1.1 RTL, merged into the sources, with the 1.0
scripts as they were (commit 5f1ded4) and ran ``signoff run --only power`` on
it. It drew 58.61 mW, 0.6 mW less than the 1.1 ECO layout. The breakdown is in
``reports/power_base_breakdown.txt``:

======================= ========
figure                  mW
======================= ========
power_mw                58.612
sequential_power_mw     38.533
clock_power_mw          9.529
combinational_power_mw  8.385
macro_power_mw          2.165
internal_power_mw       44.605
switching_power_mw      13.993
leakage_power_mw        0.013
======================= ========

The 6,051 core_clk flops drew 36.99 mW, the 388 hclk flops 0.96 mW and the
469 adc_clk flops 0.58 mW. A flop's power hardly depended on its data: a
history flop that changed in 44% of the cycles took 7.6 uW, a configuration
flop that never changed 5.2 uW, almost all of it internal power at the clock
pin. The two rotating histories alone took 11.46 mW (480 flops in ``chan``,
1,024 in the four ``corr``), and the RAM macros only 2.17 mW, because their
enables already rise only for an access.

Changes
-------

Each change follows from a line of the breakdown, as the specification's
Power section gives it: the histories were rewritten as addressed entries
that load once a sample, and the histories, the correlator's MAC sample,
products and accumulators, the channelizer's band data and newest samples,
the output queue and the RAM wrappers' address, data and read-data registers
were put behind leaf clock gates (``gated_register``, at most eight flops a
gate, test enable on ``test_mode``). Nothing else in the RTL changed. The
layout took three changes: the lower replica RAM pair one row lower, the west
columns of the floorplan at 57% instead of 55%, and an outline that no longer
grows with the netlist.

Results
-------

Run ``gated-outline`` is the gated RTL on the frozen outline (the sources of
commit b26382b; all sign-off groups but bench, coverage, mutants and DRC,
which ran apart: ``make test`` passed all five of its groups on the same RTL). It drew 38.49 mW, 20.12 mW below the
baseline and 8.9 mW under the goal.

======================= ============ ============= =========
figure                  power-base   gated-outline change
======================= ============ ============= =========
power_mw                58.612       38.491        -20.121
sequential_power_mw     38.533       20.192        -18.341
clock_power_mw          9.529        9.568         +0.039
combinational_power_mw  8.385        6.801         -1.584
macro_power_mw          2.165        1.928         -0.237
======================= ============ ============= =========

By plan group, flops and gates together (``--before`` of the breakdown script):

======================== ====== ======== ======= ====== ======== =======
group                    flops  before   after   gates  gate mW  saved
======================== ====== ======== ======= ====== ======== =======
chan history             480    3.670    1.056   60     0.115    2.498
chan newest samples      96     0.410    0.108   12     0.029    0.273
chan band data           128    1.266    0.347   16     0.039    0.881
chan filter pipeline     364    2.956    2.944   0      0        0.012
corr history             1024   7.790    0.210   128    0.240    7.340
corr MAC sample          128    1.125    0.654   16     0.052    0.419
corr products            384    2.961    1.467   48     0.159    1.335
corr accumulators        224    1.407    0.719   28     0.097    0.591
out_stream queue         272    1.356    0.052   40     0.075    1.229
state RAM registers      274    1.310    0.187   36     0.100    1.024
trace RAM registers      328    1.624    0.265   48     0.115    1.243
replica RAM registers    160    0.883    0.477   20     0.066    0.340
fuse                     1043   4.503    4.532   0      0        -0.029
ahb_regs                 770    2.851    2.864   0      0        -0.013
adc_fifo                 510    0.890    0.882   0      0        0.007
======================== ====== ======== ======= ====== ======== =======

By unit (mW; the clock tree, fill and port buffers stand under "top"):

============== ====== ========= ============= =======
unit           flops  before    after         saved
============== ====== ========= ============= =======
chan           1252   11.21     7.67          3.54
top            1      10.81     9.77          1.04
corr (each)    538    4.95-4.99 2.05-2.14     2.85-2.90
fuse           1043   4.92      4.97          -0.05
ahb_regs       770    2.85      2.86          -0.01
out_stream     316    1.56      0.34          1.23
adc_fifo       510    0.89      0.88          0.01
state (each)   141    0.86-0.88 0.34-0.36     0.51-0.52
replica (each) 44     0.58-0.61 0.49-0.52     0.08-0.10
trace (each)   85     0.53      0.15-0.16     0.37
============== ====== ========= ============= =======

By clock domain in ``gated-outline``: 2,553 core_clk flops that see every edge
drew 13.10 mW and their tree 7.02 mW; the 3,498 gated flops 5.54 mW and the
452 gates with the 449 buffers below them 1.67 mW; hclk 0.97 and 0.52 mW;
adc_clk 0.58 and 0.29 mW.

Clock tree
----------

The 452 leaf gates clock 3,498 flops: 366 gates with 8 flops, 66 with 7, 12
with 6, 4 with 5 and 4 with 4 (project's clock gate report). The tree builder
treated each gate as a sink of the tree above it and put one buffer under it
(or an inverter pair), which drives the gate's flops; the gates stand a median
5.8 um from their flops' centroid (90% within 12.5 um, the farthest 80 um, in
``gated-1``). The clock tree's power (sign-off's clock_power_mw, tree buffers
and gates) went from 9.53 to 9.57 mW: the gates and their buffers add 1.67 mW,
and the leaf nets of the gated flops no longer toggle.

From the project's clock tree report at the slow corner, with the views'
parasitics:

============ =============== =============== ===================
clock        insertion 1.1   insertion 2.0   skew 2.0 (limit 0.6)
============ =============== =============== ===================
core_clk     2.001 ns        2.333 ns        0.261 ns
scan_clk     2.069 ns        2.474 ns        0.261 ns
adc_clk      n/a             1.437 ns        0.020 ns
hclk         n/a             1.007 ns        0.013 ns
============ =============== =============== ===================

The worst clock-path slew, over 10,254 tree pins of scan_clk and 9,091 of
core_clk including every gate's pins, was 0.183 ns at a buffer under a gate,
against 0.5 ns. scan_clk keeps 0.226 ns of its 2.7 ns budget.

Gating checks
-------------

From the project's clock gate report (func mode, the views' parasitics):

====== ======== ======== ===========================================================================
corner check    slack    path
====== ======== ======== ===========================================================================
slow   setup    2.502 ns ``u_fuse.stage[3]`` to ``u_trace_2.u_read_request.g_slice[0]`` gate enable
slow   hold     0.667 ns ``u_replica_2.read_done_q`` to ``u_replica_2.u_read_data.g_slice[1]`` gate enable
fast   setup    6.014 ns the same path as at slow
fast   hold     0.230 ns the same path as at slow
====== ======== ======== ===========================================================================

The sign-off slack check, which includes the gating checks with 5% OCV,
passed at every corner and in both modes: setup +0.378 ns, hold +0.047 ns.

What failed
-----------

- ``gated-check`` (the gated RTL on the floorplan that derived its outline
  from the netlist) passed every group it ran but the goals: the die had
  grown to 3,375,849 um2, over the 3,350,000 um2 goal, because the gates and
  read multiplexers added area and the floorplan sized the core from it. The
  floorplan now keeps the outline of the RTL freeze (2295.84 x 1459.08 um)
  and only reports what the netlist alone would ask for.
- The channelizer column no longer fit west of the replica block at 55%
  (``The channelizer column ends at 407 um``); at 57% it does.
- The placed-netlist equivalence check of CI stopped on an unknown of the
  RTL: ``chan`` read its history by the 4-bit position, past the ten entries.
  The read now compares the position with each entry.
- ``cts-unbuffered`` took the buffer under each leaf gate out after the tree
  was built, so that the gates drove their flops. At the slow corner 18
  clock pins then reached 0.584 ns of slew, over the 0.5 ns limit, and
  scan_clk's insertion rose to 2.637 ns, because the kit's gate has one weak
  drive strength. The buffers stay.

Both new scripts were seen to fail: the clock gate report on the same layout
with constraints whose core period was 2.0 ns (setup -3.641 ns at slow,
exit 1), and the breakdown script on a report without ``clock_power_mw``
(exit 1).

Not measured
------------

Glitch power is left out, since the workload runs without cell delays. The
power is the typical corner's, in the one workload that the bench gives. The
"changes" column of the breakdown counts Q changes, which is a floor on the
loads, not the loads themselves. The per-group figures compare two layouts,
so a group's saving also holds placement differences of a few hundredths of a
milliwatt.
