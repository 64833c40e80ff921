Long part: first synthesis and trial at global route (long-1 to long-13)
========================================================================

Release 3.0 adds ``nueces_csc_long``, the same RTL with 1,024 bins
(``NUECES_LONG``, design_long.json). Its trace RAMs are the 1024x32 macro
(685.49 x 385.37 um) and each state wrapper holds two 512x64 banks
(``u_macro`` and ``u_macro_upper``), twelve SRAMs in all. It builds as a second
configuration of the same flow, ``make PART=long``, in ``build/long`` at the
specification's clocks (8.333 / 31.25 / 16.667 / 40 ns). The 512-bin part's
build is unchanged by it (below).

Every build here ran from synthesis on four threads. long-1 to long-10 used
the RTL of merge 9f7bc84 (revision 0x03 with the bin count), long-11 to
long-13 main's RTL as merged in 18a5737 (the out-of-reset flag two cycles
later, and the benches of both parts).

First synthesis
---------------

Synthesis of 9f7bc84 with the part's define gives 52,295 cells and 7,850
registers (``scripts/unit_cells.py`` on ``build/long/synth``; the 512-bin part
of the same RTL beside it). TAPS stays 8.

============================ ============== ============== =================
unit                         512-bin part   long part      long part, um2
============================ ============== ============== =================
``u_fuse``                   19,702         19,539         233,179
``u_chan``                   7,018          7,033          125,845
``u_corr_0`` .. ``3``        16,889         17,070         270,623
``u_out_stream``             1,026          1,032          23,036
``u_ahb_regs`` (registers)   773            776            38,024
``u_adc_fifo``, capture      538            538            26,356
``u_state_lo``, ``_hi``      394            931            26,160
``u_trace_0`` .. ``3``       576            584            20,088
``u_replica_0`` .. ``3``     256            256            9,707
clock, reset, sync cells     43             43             1,987
logic of no unit name        4,433          4,462          39,799
tie cells                    18             18             131
cells without macros         51,666         52,282         814,936
macros                       10             12             1,769,587
============================ ============== ============== =================

The flattened units name only their registers, so their logic counts as logic
of no unit name. Main's RTL of 18a5737 gives 52,165 cells and 7,853 registers
(52,152 cells without the macros, 813,053 um2). The state wrappers grow by
268 cells each: the second bank's enables, its 64 read-data flops with their
leaf gates, the bank select and the 64-bit bank multiplexer. Each extra macro adds tie cells for its unused pins at the
floorplan, one a pin (FLW-0990 counts the netlist at 865,788 um2 with them).
Spare cells are added at placement and counted apart.

Outline
-------

Every pin row faces the central channel, as in 2.x: north from the west
``u_trace_0`` and ``u_trace_1`` 10 um apart, the 90 um AHB gap, then the two
banks of ``u_state_lo`` 10 um apart; the south row mirrored with
``u_state_hi`` and the scan gap. That row is 3,049.94 um. A column or a stack of
banks would close a pin row and leave a channel that no spare cluster reaches,
so we kept the row and let it set the width.

The floorplan hook (``flow/long_floorplan.tcl``) solves the core for 56% of
cells, spare cells and macros. The spare cells are laid only after global
placement, so their area is estimated from release 2.2's 31 clusters of
562.4 um2 over its 3.20 mm2 core (9.7 clusters a mm2):

=============================== ================== ==================
item                            9f7bc84 (long-10)  18a5737 (long-13)
=============================== ================== ==================
cells (netlist with tie cells)  865,788 um2        863,905 um2
spare cells, estimated          26,433 um2 (47)    26,433 um2 (47)
macros                          1,769,587 um2      1,769,587 um2
total at 56%, core              4,753,228 um2      4,749,866 um2
macro row                       3,049.94 um        3,049.94 um
core                            3,050.40 x         3,050.40 x
                                1,561.14 um        1,557.36 um
aspect                          1.95:1             1.96:1
die (20 um margins)             3,090.72 x         3,090.72 x
                                1,606.50 um        1,602.72 um
starting utilization            55.9%              56.0%
spare clusters laid             38 (21,374 um2)    37 (20,811 um2)
measured at placement           55.9%, 56.3% with  55.9%, 56.3% with
                                the spares         the spares
=============================== ================== ==================

The area alone would ask for 2,670 um at 1.5:1, so the row sets the width and
the core comes out at 1.96:1, inside 1.5 to 2:1; the height follows the netlist
until the outline is frozen. The floorplan check prints the measured
utilization beside the 56% target (58.7% with the scan flops, which sized the
outline as plain flops). The estimate of 47 clusters for the outline is nine
or ten more than placement lays, about 5,000 um2 or 0.1% of the core.

Floorplan
---------

The trace RAMs are 165 um higher than in 2.x, so the channel between the
trace rows is 710 um high where 2.x had 900. The first attempt kept the
replica block under the seam of the trace columns (snapshot of the RTL before
its commit): the channelizer at 57% needed 221 um of the strips above and below
the block, and the floorplan step stopped on band 0's region at 87% (FLW-0932).
The block now stands east of ``u_trace_1`` at the channel's middle, where the
core opens between the lower state rows, and the channel holds the ADC column,
the channelizer and four band regions as full columns (57%, 57% and 60 to
63%). The 2.x column east of the replica block, 6% full, is thereby gone:
the bands run up to the east edge of ``u_trace_1``.

East of the trace columns stand the bus region on the block's halo under the
AHB gap (54%), the read regions of both state wrappers along the pin rows of
both banks, fusion in a column between the two read cones (38%), and
``out_stream`` at the east pins (34%). The rest of the east, about 1 mm2 east
and west of the fusion column, holds no region: the macro row makes the core
wider than the logic needs.

Trial
-----

Each build was judged at global route with ``make PART=long timing-classes``,
which now fails unless every setup class has +0.22 ns and hold is met, and by
the placed slack before and after the scratch repair of ``make place``.

=========== ============================================= ========== ========= ========= ==========
build       change                                        placed ns  repaired  grt worst overflow
=========== ============================================= ========== ========= ========= ==========
long-1      replica block east, cones over both banks,    -3.756     +0.654    n/r       0
            fusion over the whole east
long-2      each read cone one bank wide, centred         -1.980     +0.930    +0.97 f   1
long-3      fusion in a column at 38%                     -1.855     +0.894    n/r       2
long-4      bank select in its cone's region              -2.646     +0.872    +1.062 c  0
long-5      clock root at the span's centre, fixed        -2.553     +0.929    n/r       0
long-6      core_clk and scan_clk trunks resized          -2.553     +0.929    +0.84 f   0
long-7      core_clk trunk alone resized                  -2.553     +0.929    +1.039 c  0
long-8      read-data flops placed after the row cut      -2.625     +0.933    +0.874 c  0
long-9      tap buffers named apart from their nets       -2.625     +0.933    +0.874 c  0
long-10     pins 1 um inside the AHB and scan gaps        -2.785     +0.932    +0.620 c  0
long-11     main's RTL (18a5737)                          -1.812     +0.934    +1.039 c  1
long-12     fusion column at 32%                          -2.371     +0.933    +1.017 c  0
long-13     adc_clk reset synchronizers in the ADC column -1.944     +0.682    +0.905 c  0
=========== ============================================= ========== ========= ========= ==========

("f" is the flow's own worst slack after its repair at global route, "c" the
worst class of ``make timing-classes`` at the slow corner, "n/r" not run.)

In long-1 the worst placed path ran from ``u_state_hi.read_upper_q`` through
the bank multiplexer into the estimate products, back and forth along the read
cone, which was 1,490 um wide and 80 um deep (x 2029, 2471, 2155, 2442, 2246 um
on one path). One bank wide and centred on the pair, the cone became twice as
deep. In long-2 the worst path was fusion's own loop, 800 um from stage to
stage across a region of 1.05 mm2 at 10%; fusion now takes a column between
the cones at 2.x's 38%. In long-3 the bank select flop stood with fusion,
350 um from its 64 multiplexers, and now joins its cone. The placed slack
before repair stays near -2.6 ns: a read bit and its twin in the other bank are
794 um apart, so every bank multiplexer input has 400 um or more of unbuffered
wire at that point. The scratch repair and the flow's own repair buffer it, and
every class at global route has more than +0.8 ns.

The full pass of long-8 (runs/31) found two more faults of the long part's
scripts. A tap leaf's buffer and net had the same name, which sign-off's
netlist reader refused, and the floorplan check found two AHB pins standing on
the end of the 90 um gap, 0.1 um over the state bank: 93 pins fill the gap on
two layers, and the pin placer used both ends. long-9 names the buffer apart;
long-10 keeps the gaps' pins 1 um inside (``PIN_GAP_INSET_UM``), which moved
placement enough to take the worst class from +0.874 to +0.620 ns.

On main's RTL, long-11 left one gcell edge a track over at global route (usage
18 of 17, vertical, at (2239, 1087) um), where fusion's wires run up into the
``u_state_lo`` cone: at 38% the fusion column was half a cone wide. At 32%
(long-12) nothing overflows. The floorplan check of long-12 then found an
adc_clk site 456 um from the nearest adc_clk cluster (reach 380): the adc_clk
reset synchronizers belong to no unit and were placed 450 um east of the ADC
column, at (543, 450) um. They now join the ADC column (long-13), which is the
layout of the full pass (runs/31).

The route of long-7 left twelve Metal1 shorts: the supply rails ran across
``u_trace_0`` to ``u_trace_3``. The state banks' read-data flops were placed in
the floorplan hook, before the rows were cut, and their rows run under the
taller trace RAMs. A row that holds a placed cell is not cut (ODB-0386), so two
rows of each flop strip crossed two trace RAMs. The flops are now placed after
the cut (``flow/long_read_flops.tcl``), and long-8 routed with no violation.

Clock trees
-----------

The long part's trees are built without the spare flops as sinks, and the tree
hook gives each cluster a tap within 150 um on every branch of its domain
afterwards (``flow/spare_taps.tcl``): the nearest leaf with a free load, else a
copy of the nearest leaf buffer whose parent has room, placed at the cluster and
driving nothing. long-8 has 38 clusters and eight such leaves, and the clock
tree report finds every cluster's taps within 150 um.

In long-4 the clock tree report, on wires estimated from placement, read
core_clk's insertion at 3.765 ns and scan_clk's at 3.414 ns. The core_clk trunk
ran 2,190 um from the east pin to the clock mux at the register centroid
(1273, 839 um) on three ``sg13g2_buf_8`` (0.93 ns), and the tree builder moved
the root gate 600 um back east to (1680, 968 um), two buffers further. The root
now stands at the centre of the core registers' span, leaving the replica
block by the edge that shortens the way from the pin to the farthest register
(``CLOCK_ROOT_AT = span``), and the mux and root gates are fixed before the
tree (``flow/long_pre_cts.tcl``). After the tree the repeaters of the core_clk
trunk take the largest cells (``flow/clock_trunk.tcl``); resizing scan_clk's
as well sped up its bus and ADC branches more than its core branch, and its
skew reached 0.620 ns (long-6), so scan_clk's trunk stays as built.

Before long-8's tree we estimated each domain from 2.x's insertion, scaled by
the way from the clock pin to the root and on to the farthest sink
(``scripts/tree_reach.tcl`` on each placed DEF). The first trees (long-1 to
long-7) had been built without such an estimate.

========== ========== ========== =============== =============== =============== ===============
clock      reach 2.x  reach long 2.x insertion   estimate        long-8, slow    long-8 skew
                                 (sign-off)                      (placement)
========== ========== ========== =============== =============== =============== ===============
core_clk   3,053 um   3,860 um   2.21 ns n       2.79 ns         2.780 ns        0.374 ns
scan_clk   2,779 um   3,191 um   2.30 ns n       2.64 ns         2.641 ns        0.374 ns
adc_clk    2,647 um   2,496 um   1.499 ns        1.41 ns         1.565 ns        0.070 ns
hclk       1,150 um   1,754 um   1.045 ns        1.59 ns         1.341 ns        0.067 ns
========== ========== ========== =============== =============== =============== ===============

("n" is runs/27's figure for the 2.2 trees without spare sinks, scaled to
sign-off; the others are release 2.2's sign-off figures. 2.x's reach is
measured on main's placement of the 512-bin part.) We expected the skews of
2.2 (0.453 ns on core_clk, 0.028 ns on the others). Release 2.2's sign-off read
0.873 of the placement estimate on core_clk and 0.898 on scan_clk.

long-13 at global route
-----------------------

Worst setup at the slow corner and hold at the fast corner by class, in ns
(``make PART=long timing-classes TIMING_MARGIN=3.0``, excerpt in
runs/reports/long_trial_classes.txt):

================================= ========= =========================================================
class                             long-13   worst path
================================= ========= =========================================================
state read-data cone              +0.905    ``u_state_hi.u_read_data_upper`` into the estimate products
channelizer                       +0.922    ``u_chan.product_fresh_q[2]`` into ``sum_new_q``
correlator MAC                    +0.953    ``u_corr_0...term_first_q[0]`` into the accumulators
fusion loop                       +0.958    ``u_fuse.u_pair_sums`` into ``u_fused``
state bank select                 +0.972    ``u_state_hi.read_upper_q`` into the estimate products
resets (recovery)                 +1.019    ``u_core_rst_sync.stage2_q`` to ``u_chan.position_q``
state RAM reads                   +1.031    ``u_state_hi.u_macro/A_DOUT[5]``
ports                             +1.578    ``fus_ready`` into ``u_out_stream.count``
replica RAM reads                 +1.586
output stream                     +1.982    ``u_out_stream.count[1]`` into ``head_data``
trace RAM reads                   > +3      two cycles on the 1024x32 macro's ``B_DOUT`` (hold +2.472)
hold, every class                 +0.095    state RAM write side, fast corner
================================= ========= =========================================================

Global route: no overflow, 21.8% of the resources. The state read check passes
(every ``DOUT`` pin loads its flop directly, the farthest 140 um from its pin,
long-10).
The reset release report passed on long-4's layout, at the estimate.

The 512-bin part
----------------

The 512-bin part was built to global route twice from the same sources, once
with main's Makefile and flow (6d99688) and once with flow30's (6e008bd), in
clones of their own on four threads. The synthesized netlists and the
floorplan, placement, tree and global-route DEFs have the same SHA-256:

=============== ======================================================
build/          SHA-256, both builds
=============== ======================================================
synth           06395b50d61c3a48218d2c1094b476ea525ab581a10badc342fdd6ce0735bf8d
floorplan       bf5d2b31ce527665d58d44b3215dad778fe89f89c33c040a8f0df00486ac9098
place           5317ed787cd8d3bc902ce8ec4378c4a4c77d8d7f52a2ea3bcb8f499bcd7f49b2
cts             d504b2de4bf7f43747b6f16c4ed4159fbccfcfbd7f6ec0d7f08a731f463b7dc7
grt             99eb1323b95c92b35d85f1e7ba0921e4ff3ba4fb0a493b39622af3f2880a9ca7
=============== ======================================================

The same comparison on the earlier main (799d869, its own RTL) gave equal
DEFs to global route too. main at cd18deb, before its spare grid change, stopped
the 512-bin part's placement of the current RTL on the spare grid (FLW-0971)
with both flows alike.

Not checked
-----------

* Placed slack before repair is -2.6 ns, far from 5% of the period; it is
  unbuffered bank-multiplexer wire, which the trial repairs, but no placement
  that brings the banks' twins together was tried.
* The power of the long part: the testbench instantiates ``nueces_csc`` and
  has no long-part run, so no workload exists.
