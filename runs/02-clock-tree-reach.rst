Clock tree insertion delay
==========================

The first clock trees were built with the leaf clusters at the fanout limit of
8 and repeaters at most 160 um apart. Skew was well inside 0.6 ns, but the
insertion delay was not. The project's clock tree report, on the CTS database
with wires estimated from placement, read:

.. code-block:: text

   over  core_clk insertion 3.568 ns (limit 3.0) at u_corr_0.g_single.ring_q[193]$_DFF_P_/CLK, 5045 sinks
   ok    core_clk skew 0.342 ns (limit 0.6) from u_replica_3.u_macro/A_CLK to u_corr_0.g_single.ring_q[193]$_DFF_P_/CLK
   over  scan_clk insertion 3.613 ns (limit 2.7) at u_adc_hb_rst_sync.stage2_q$_DFF_PN0_/CLK, 5894 sinks

The core tree ran 31 to 33 cells deep below the pin, with chains of single
inverters on its long branches. The core registers spread over the whole
2,300 um channel from a root at their centroid, so most of those levels were
repeaters on wire. scan_clk is worse off, because the tree builder delays the
hclk and adc_clk mux inputs of scan_clk until the three domains line up with
the deepest one, the core tree.

We tried a list of strong cells only (buf_8, buf_16, inv_8, inv_16) and longer
distances between repeaters. The tree builder's own estimate of the core
latency is given below, since it comes with every build.

============================== ===================== =============
tree settings                  core_clk latency ns   skew ps
============================== ===================== =============
160 um, all cells              2.69 to 2.93          243
160 um, strong cells only      2.38 to 2.66          286
300 um, all cells              1.91 to 2.16          249
300 um, strong cells only      1.87 to 2.14          269
500 um, all cells              1.58 to 1.82          233
============================== ===================== =============

``CTS_BUF_DISTANCE`` became 500 (and later 800, as *scan_clk insertion delay*
tells). The slowest leaf slew stayed at 162 ps, far
under the 0.5 ns clock-path limit of the SDC. The same report then passed in
every mode and corner, and the first routed layout, timed on extracted
parasitics, kept a good margin:

=========================== ============== ============== ==============
figure (slow corner)        160 um, CTS    500 um, CTS    500 um, routed
=========================== ============== ============== ==============
core_clk insertion ns       3.568          2.326          1.845
core_clk skew ns            0.342          0.303          0.239
scan_clk insertion ns       3.613          2.610          2.231
scan_clk skew ns            0.459          0.472          0.239
=========================== ============== ============== ==============

The tree builder's estimate is about 0.5 ns more hopeful than the report's
estimate from placement, and the routed figure lies between the two. Only the
routed figure counts against the budget. The strong-cell list was not kept,
because it gained little once the repeaters stood further apart.
