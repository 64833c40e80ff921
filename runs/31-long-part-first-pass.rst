Long part: first full pass to GDS and sign-off (long-13)
=======================================================

The first full pass of ``nueces_csc_long`` routes the trial layout long-13
(commit 1f43031, main's RTL as merged in 18a5737; runs/30-long-part-trial.rst),
runs the ECO stage, writes the GDS and the hand-off views, and signs them off
with the sign-off command and the project's own checks:

.. code-block:: text

   make PART=long THREADS=4 signoff
   # = final views image, then
   signoff run signoff/nueces_csc_long.toml -j 4 --out build/long/signoff/nueces_csc_long
   # then the clock tree, reset release and leaf gate reports and the power breakdown at 8.333 / 31.25 ns,
   # make check_final, make scan-shift and make xprop, all with PART=long

Route, ECO and views
--------------------

Detailed routing left no violation (``5_route_drc.rpt``). The ECO stage removed
three delay cells that no hold path needed and 3,081 decap cells beside the
183 drivers of ends under the hold margin, repaired hold, touched 1,199 nets and
routed them again with no violation. On its own extraction it read no setup
violation, hold +0.11 ns, and every SRAM clock pin within its bound. The views
check passes: 14 views, a 3,090.72 x 1,602.72 um LEF with 181 pins, the
netlist linking 65,203 instances with 12 SRAMs, and the views' own worst setup
slack +0.84 ns (func, slow) and hold +0.11 ns (fast).

Sign-off
--------

The sign-off command ran 5,970 s on four threads (``make PART=long signoff``,
peak 6.1 GB) and ended::

   PASS  bench        18 of 18 items passed, 837 s
   PASS  lvs          12 of 12 items passed, 1368 s
   PASS  slack        42 of 42 items passed, 1955 s
   PASS  power        5 of 5 items passed, 2181 s
   PASS  clocks       16 of 16 items passed, 2308 s
   PASS  ir           2 of 2 items passed, 2856 s
   PASS  drc          3 of 3 items passed, 4241 s
   PASS  gatesim      24 of 24 items passed, 4534 s
   PASS  mutants      2 of 2 items passed, 5053 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for nueces_csc_long: run once with --record, and commit it
   SIGNOFF FAIL nueces_csc_long (not signed off): 28 passed; failed: record; not applicable: lock, frozen,
   rebuilt, levels, faults

Every check but the record passed; lock is not applicable in a worktree
without ``../shared``. The record has no row for the long part yet, and we
did not write one: its figures move with the outline until the RTL freeze. It
stands in signoff/pending.

The project's own checks at 8.333 / 31.25 ns on the final layout with the
views' SPEF:

===================================== ======== ================================================
check                                 result   figures
===================================== ======== ================================================
floorplan and spares (check_final)    PASS     56.9% with the spares, 37 clusters within reach
clock trees                           FAIL     two clusters' spare resets (below), every limit met
reset release                         PASS     core reset recovery +1.006 ns at the slow corner
leaf clock gates                      PASS
scan shift (eight chains)             PASS     1,165 to 1,166 core flops a chain, 469 adc, 392 hclk
four-state reset on the RTL           PASS
power by unit and domain              written  39.221 mW, ``build/long/reports``
===================================== ======== ================================================

The clock tree report finds every limit met and every cluster's taps within
150 um, but two clusters, ``spare_core_12`` and ``spare_hclk_01``, with their
spare flops' resets on a branch that clears no flop of their domain: the
repair hung each cluster's four reset pins on a buffer of their own
(``fanout13186``, ``fanout13173``) in a branch that reaches only logic, such as
``u_state_hi._0479_``. The spares are joined to their reset nets at placement,
before that repair. This stands in signoff/pending.

Figures
-------

================================ ================= ==================
figure                           trial (long-13)   first pass
================================ ================= ==================
setup, slow corner               +0.905 g          +0.837
hold, fast corner                +0.095 g          +0.106
global route overflow            0                 (0 DRC, 0 router)
core_clk insertion / skew        2.780 / 0.374 p   2.280 / 0.409 ns
scan_clk insertion / skew        2.641 / 0.374 p   2.410 / 0.428 ns
adc_clk insertion / skew         1.565 / 0.070 p   0.947 / 0.023 ns
hclk insertion / skew            1.341 / 0.067 p   1.348 / 0.018 ns
power in the workload            n/a               39.221 mW
static IR drop, worst rail       n/a               1.58 mV (0.13%)
cells placed                     n/a               65,191
die                              3,090.72 x        3,090.72 x
                                 1,602.72 um       1,602.72 um
================================ ================= ==================

("g" global route, by class; "p" the clock tree report on long-8's layout at
the estimate from placement; the first pass's trees are the report's slow
corner on extracted wires.) The estimates before the tree were 2.79, 2.64,
1.41 and 1.59 ns (runs/30). The core_clk tree came in 0.5 ns under its
estimate, because the root now stands at the registers' span and its trunk at
full strength; the skews are those of 2.2's trees (0.453 and 0.028 ns expected).
The power splits into 20.336 mW in flops, 9.085 mW in the clock tree,
7.736 mW in logic, 2.064 mW in the RAMs and 0.106 mW of leakage; by domain
the free core_clk flops take 10.838 mW and the gated ones 7.944 mW. The
channelizer takes 9.28 mW of it, the four correlators 2.7 mW each, fusion
1.75 mW. The static IR drop is with the grid fed over every top strap, the
sign-off command's default.

Earlier passes
--------------

Two passes went before this one, on the RTL of 9f7bc84.

* long-8. The sign-off run stopped the netlist checks at once: sign-off's
  netlist reader refused a tap leaf's buffer, named like its own net
  (``tap_spare_adc_02_adc``). rtl, structure, crossings, equiv and gate-level
  simulation failed on it, and the bench did not build, since the testbench
  instantiated ``nueces_csc`` only. We stopped the run, named the buffer apart
  (long-9) and kept the AHB pins inside their gap (long-10).
* long-10. Every check that ended passed (design, size, placement, structure,
  antenna, crossings, equiv, grid, parasitics, electrical, slack 42 of 42,
  corners, LVS 12 of 12, clocks 16 of 16, constrained, exceptions, sdc, rtl,
  routing), bench, coverage, mutants, gate-level simulation, power and IR
  failed for want of a long-part bench, and we stopped the run during DRC to
  take main's RTL and benches. Its floorplan check had found the AHB pins
  inside the gap and every spare cluster within reach.

Not checked
-----------

* The block's own power goal: the long part's limits have no power goal,
  and the 39.221 mW were not held against 2.x's 47.4 mW by any check.
* The IR drop from real supply pads: the grid is fed over all its straps.
* The spare cells' function and an ECO that uses them; the two clusters above
  need their resets joined first.
* Metal fill, and the kit's extra DRC rules beyond what sign-off runs.
* The estimate of 47 spare clusters against the 37 laid: the outline keeps
  about 5,600 um2 it does not need.
* The layout is one commit behind main's spare grid (6d99688), merged after
  it was built; the next build of the long part places its spares anew.
