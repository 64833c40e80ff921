scan_clk insertion delay
========================

scan_clk reaches every register through the three clock muxes, and the tree
builder delays its hclk and adc_clk branches until they line up with the
deepest branch, the gated core tree. Its insertion delay is therefore the
scan trunk plus the whole core tree, against a budget of 2.7 ns where
core_clk has 3.0 ns. With repeaters at most 500 um apart the margin shrank as
the RTL grew:

.. code-block:: text

   route-sram-clocks, shift slow:  ok    scan_clk insertion 2.608 ns (limit 2.7) at u_ahb_regs.offset_q[1]$_DFFE_PP0P_/CLK, 6576 sinks
   next build, shift slow:         scan_clk insertion 2.722 ns against 2.7 ns

We built the tree again on the placement of that build with longer distances.
The tree builder's estimate of the core latency:

================= ===================== ===================================
CTS_BUF_DISTANCE  core_clk latency ns   scan_clk spread at the muxes ps
================= ===================== ===================================
500               1.85 to 2.11          983
800               1.40 to 1.65          658
1200              1.40 to 1.65          658
================= ===================== ===================================

Above 800 um the tree builder places its repeaters by its own limits, so
``CTS_BUF_DISTANCE`` is now 800. That layout was routed to the end (0 router
violations, 4 tracks over the derated capacity) and timed with the project's
clock tree report on extracted wires:

========================== ================= =================
figure (slow corner)       500 um            800 um
========================== ================= =================
core_clk insertion ns      2.248             1.691
core_clk skew ns           0.186             0.176
scan_clk insertion ns      2.608             1.827
scan_clk skew ns           0.429             0.253
setup at global route ns   0.42              0.41
hold at global route ns    0.10              0.10
========================== ================= =================

The 500 um column is from route-sram-clocks and the 800 um column from the
next RTL, so the two differ by about 600 cells. Every clock-path slew stayed
under 0.17 ns at the slow corner.

The whole flow then ran with 800 um on the RTL of the time (56,706 placed
cells, route-distance-800). The layout and timing groups of sign-off passed
every item, and the project's reports passed in both modes and at every
corner:

.. code-block:: text

   ok    core_clk insertion 1.852 ns (limit 3.0) at u_ahb_regs.u_core.events_q[1]$_DFF_PN0_/CLK, 6044 sinks
   ok    scan_clk insertion 1.987 ns (limit 2.7) at u_adc_fifo.words[0][6]$_DFFE_PP_/CLK, 6893 sinks
   figures: ... setup_slack_ns=0.34653 hold_slack_ns=0.041083 timed_endpoints=30392

Setup slack fell from 0.45 to 0.35 ns with the RTL of that run. The worst
paths now run from the state RAM's read registers into the fusion estimate
(``u_state_hi.rdata_q[57]`` to ``u_fuse.estimate_high_q[24]``, 0.347 ns),
ahead of the trace RAM reads (0.380 ns). DRC, LVS and the logic checks were not run
on this layout.
