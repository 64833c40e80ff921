Clock tree depth of release 2.2
===============================

The sign-off reports give core_clk an insertion delay of 2.178 ns on release
2.1 and 2.663 ns on release 2.2, and scan_clk 2.374 ns and 2.529 ns of its
2.7 ns limit. We traced both trees on the tree databases (``cts``) and the
final layouts of runs ``release-2.1`` and ``release-2.2``, at the slow corner
with the 133 MHz grade's periods. The final layouts were timed with the SPEF
of each run's hand-off views, as sign-off times them, and the tree databases
with wires estimated from placement. The tree walk is
``scripts/clock_tree_depth.tcl``. It lists every level of a tree from the clock
pin, with its cells, fanout, distances and mean stage delay, the latest and
earliest sink with every cell on the way, and the leaf that each spare flop
left::

   cd /work/main
   LAYOUT=<run>/final/nueces_csc.def SPEF_DIR=<run>/views/spef REPORT_MODE=func \
     SPARE_TAPS=<orfs results>/spare_taps.txt REPORT=depth_func.rpt \
     CORE_CLK_PERIOD_NS=7.5 ADC_CLK_PERIOD_NS=28.125 HCLK_PERIOD_NS=16.667 SCAN_CLK_PERIOD_NS=40 \
     openroad -exit -no_init -no_splash -threads 4 scripts/clock_tree_depth.tcl

Without ``SPEF_DIR`` it estimates the wires from placement, and
``REPORT_MODE=shift`` walks scan_clk. On both final layouts it reproduces the
sign-off figures exactly (2.178, 2.663, 2.374 and 2.529 ns).

Cause
-----

The spare flops were sinks while the trees were built, and with them the tree
builder built a different core_clk tree. Most of the extra delay is in the
trunk above the root gate, and only a small part is below it:

=============================================== ========= =========
release-2.1 and release-2.2, final, slow, ns    2.1       2.2
=============================================== ========= =========
core_clk pin to ``u_core_root_gate`` CLK        0.562     0.956
scan_clk pin to ``u_core_root_gate`` CLK        0.758     0.822
root gate CLK to the latest sink                1.616     1.707
core_clk insertion                              2.178     2.663
scan_clk insertion                              2.374     2.529
=============================================== ========= =========

The core_clk trunk runs from the east pin through two buffers to
``u_core_clk_mux``. In 2.1 both are ``sg13g2_buf_16`` and the pin sits at
y = 598.5 um. In 2.2 both are ``sg13g2_buf_4``, the pin sits at y = 876.5 um
(pins are placed after global placement in every build), and the first buffer
stands 118 um north of the pin. The wire from the pin to the mux grows from
about 1,360 to 1,610 um, and the weak buffers make it slow. The trunk costs 0.394 ns of the 0.485 ns:

.. code-block:: text

   release-2.1   level master           fanout  hop_um span_um   in_ns  cell
                 1     sg13g2_buf_16         1       0     573   0.031  clkbuf_0_core_clk
                 2     sg13g2_buf_16         1     573     729   0.184  clkbuf_leaf_0_core_clk
                 3     sg13g2_mux2_2         2     729     109   0.342  u_core_clk_mux.u_cell
                 4     sg13g2_slgcp_1        1     106       8   0.562  u_core_root_gate.u_cell
   release-2.2   1     sg13g2_buf_4          1       0     725   0.024  clkbuf_0_core_clk
                 2     sg13g2_buf_4          1     725     740   0.287  clkbuf_leaf_0_core_clk
                 3     sg13g2_mux2_2         2     740     139   0.619  u_core_clk_mux.u_cell
                 4     sg13g2_slgcp_1        1     139       9   0.956  u_core_root_gate.u_cell

scan_clk does not pass that trunk. It enters ``u_core_clk_mux`` on the other
leg, so it only sees the mux output's longer wire to the root gate, which the
tree builder moved from (1149, 756) to (1005, 839) um, and the tree below the
gate.

Below the root gate the 2.2 tree has one more H-tree level
(``clkbuf_3_*``). The four buffers of the level above it each drive one buffer
only, up to 705 um away, so the level is a repeater on a longer branch and not
an added split. It costs 0.091 ns at the latest sink. The latest sink is a
gated flop in both releases (``u_trace_1`` read request in 2.1, ``u_trace_3``
in 2.2), 11 cells below the pin in 2.1 and 12 in 2.2 (the root gate, the
H-tree, two leaf buffers, its leaf gate and the buffer under the gate). The
earliest sink is a state RAM clock pin in both (``u_state_lo`` at 1.698 ns,
``u_state_hi`` at 2.179 ns). Every unit's mean arrival moved by about the same
0.5 ns, for example ``u_chan`` from 1.990 to 2.489 ns.

core_clk levels, counted from the pin, in the final layouts:

===== ======================== ========================
level 2.1 buffers, gates:      2.2 buffers, gates:
      sinks                    sinks
===== ======================== ========================
1-3   2 buffers, the mux       2 buffers, the mux
4     1, root gate             1, root gate
5     2                        2
6     4 (fanout 4.0)           4 (fanout 1.0)
7     16                       4 (fanout 4.5)
8     99: 2                    18
9     48, 639 gates: 12        119, 1 gate: 3
10    895, 5 gates: 6,776      49, 637 gates: 19
11    10: 51                   878, 6 gates: 6,763
12                             13: 56
===== ======================== ========================

================================= ============ ============
tree (final, cells below the pin) 2.1          2.2
================================= ============ ============
core_clk sinks                    6,841        6,841
core_clk sinks as built           6,841        6,937
core_clk buffers                  1,077        1,090
core_clk levels (cells)           11           12
adc_clk sinks / buffers           469 / 78     469 / 79
hclk sinks / buffers              388 / 59     388 / 62
scan_clk buffers, levels          1,219, 13    1,238, 14
================================= ============ ============

The spare flops hang as follows (release-2.2, ``spare_taps.txt`` and the final
layout). The 95 core flops of the gated branch sit on 27 leaf buffers of the
last level (level 11, so the flop is level 12), 5 to 217 um from their
leaf buffer. The leaf buffers see the clock at 2.265 to 2.342 ns. Two of those
leaves (``clknet_leaf_353`` and ``clknet_leaf_354``) carried only spare flops
and drive nothing now. Flop 3 of ``spare_core_00`` is on the ungated branch
(level 13). The 16 adc flops share 4 leaves (flops at level 9) and the 12 hclk
flops 4 leaves (flops at level 6), 19 to 138 um away. The builder also filled its leaves more:
749 leaves drive 8 pins against 654 in 2.1.

To separate the spare sinks from the new placement, we built the trees again
on the 2.2 placement with the flow's tree settings, once as the flow does it
and once with the 124 spare flop clock pins taken off their nets first. The
first build is identical to the release's (latency 2142 to 2426 ps, 12 levels).
The second has no ``clkbuf_3`` level, an inverter trunk (``sg13g2_inv_8``,
``sg13g2_inv_16``) and the root gate at (1152, 722) um. Timed from placement
by the tree walk:

=========================== ================ =================
same placement, slow, ns    spare sinks      no spare sinks
=========================== ================ =================
core_clk to root gate CLK   1.198            0.733
core_clk insertion          3.052            2.530
scan_clk insertion          2.815            2.560
=========================== ================ =================

So it is the spare sinks themselves, not the new placement, that deepened
the trees. Without them, the same placement gives a faster core tree than
2.1 had (2.530 ns against 2.621 ns on the 2.1 tree database, both estimated
from placement). Its inverter pairs count as levels, so the builder reports 13
levels for it, but the path is shorter in time.

Fix
---

A later base release can build the trees without the spare flops as sinks
and give the clusters their taps after the build. With the release's ratio
of signed-off to estimated insertion (2.663 / 3.052 = 0.873 for core_clk,
2.529 / 2.815 = 0.898 for scan_clk), the trial's gain of 0.522 ns and 0.255 ns
becomes about 0.45 ns and 0.23 ns signed off. That is about 2.21 ns on core_clk
and 2.30 ns on scan_clk, leaving 0.40 ns of the 2.7 ns limit instead of 0.17 ns.
The taps are what stops it being free. On the trial tree, the clock tree
report (functional mode, slow corner, estimated from placement) finds no tap within 150 um for 7 of the 31 clusters (``spare_core_00``
and ``spare_core_01`` on the gated branch, ``spare_adc_00``, ``_01`` and
``_03``, ``spare_hclk_00`` and ``_02``). A spare on the earliest gated tap
there gives 0.639 ns of skew, over the 0.6 ns budget. The hook after the tree
must therefore join those clusters' flops to the nearest leaf of their branch
with a free load, or add a leaf for them, and the report must pass again. That
join will take back a little of the gain. A trunk alone at the 2.1 strength
(two ``sg13g2_buf_16``) would gain 0.394 ns on core_clk
(0.956 - 0.562) and nothing on scan_clk. Either change moves cells and wires
on every layer, so it belongs to a base release and not to a metal-only ECO.

Not checked
-----------

* The fast and typical corners and the routed or extracted trial trees. The
  trial figures are estimates from placement, and the gain at sign-off is
  scaled, not measured.
* Why the tree builder chose the weaker trunk and moved the root gate. We saw
  what it built with and without the spare sinks, not its reasons.
* Hold, setup and power on a tree without spare sinks, and a tree with the
  joins for the 7 clusters.
