Release 2.1 (release-2.1)
=========================

Release 2.1 was built and signed off from a clean checkout of commit 002f796,
with an empty build folder, an empty HOME and an empty ``signoff/pending``,
through ``make signoff SIGNOFF_FLAGS=--release``. The run rebuilt the block
from synthesis to GDS at the 133 MHz grade's clocks, wrote the hand-off views
of both grades and read them back, drew the layout picture, ran both sign-off
configurations side by side under the release bars, then the project's own
reports at each grade's clocks and the scan shift and four-state runs. It took
51 minutes and exited with 0. The final DEF is byte for byte that of build
``closure-m7``, on which ``record-2.1-120`` and ``record-2.1-133`` ran, and the
GDS is equal to it by KLayout's ``strmcmp`` (only the header's date differs).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS nueces_csc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: bench_bin_cycles=15 synth_cells=51694 die_area_um2=3.3498e+06 cell_area_um2=1.0008e+06
            wire_length_um=3.6334e+06 power_mw=38.83 period_ns=8.333 setup_slack_ns=1.083
            hold_slack_ns=0.006038 exceptions=40 multicycles=3
   SIGNOFF PASS nueces_csc_133: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: bench_bin_cycles=15 synth_cells=51694 die_area_um2=3.3498e+06 cell_area_um2=1.0008e+06
            wire_length_um=3.6334e+06 power_mw=42.844 period_ns=7.5 setup_slack_ns=0.27497
            hold_slack_ns=0.006038 exceptions=40 multicycles=3
   PASS (both)  bench 18 of 18, coverage 99.64% lines and 99.36% branches, mutants 27 of 30 and 17 of 20
   PASS (both)  gatesim 24 of 24, equiv, rtl, crossings 14 of 14, slack 42 of 42, clocks 16 of 16
   PASS (both)  power, ir (0.122% / 0.136%), lvs, drc (main rules), routing, goals, record 17 of 17

Under the release bars the command leaves out the kit's extra DRC rules for a
block of this size. They ran on the same GDS in run ``drc-extra-2.1``
(``signoff run --only drc`` on the build of ``closure-m7``, whose DEF the
release run rebuilt byte for byte and whose GDS ``strmcmp`` finds equal): 862
rules, 0 markers in every report, the well report included, in 101 minutes
beside the other runs. The command notes that density was not checked and
that the kit's RAMs are black boxes.

Own checks
----------

Both grades' reports read the release run's views (SPEF at sign-off's RC
corners) and equal, line for line, the same reports made on the record runs'
build:

=============================== ===================================== =====================================
report                          120 MHz                               133 MHz
=============================== ===================================== =====================================
clock trees                     PASS: core_clk insertion 2.178 ns,    the same trees, PASS
                                scan_clk 2.374 ns, skew 0.451 ns,
                                slew 0.166 ns, 14 SRAM clock pins
                                within their lead bounds
reset release                   PASS: 938 pins, removal +0.246 ns,    PASS: removal +0.246 ns, recovery
                                recovery +3.002 ns                    +2.194 ns, every flop released
                                                                      within 7.5 ns
leaf clock gates                PASS: setup +2.444 ns (slow), hold    PASS: setup +1.636 ns (slow), hold
                                +0.227 ns (fast)                      +0.227 ns (fast)
power by unit                   38.83 mW (clock 9.32 mW)              42.84 mW (clock 10.29 mW)
=============================== ===================================== =====================================

Scan shift: SCAN PASS, 8 chains (six of 1,137 or 1,138 core_clk flops, 469
adc_clk, 388 hclk), no mismatch. Four-state reset: XPROP PASS. Views: both
folders read back, views PASS.

Stop and restart
----------------

The stop runs of the bench ran on the released RTL at seeds 3, 11 and 21, at
7.5 / 28.125 ns and at 8.333 / 31.25 ns (``stop-restart-2.1``,
``reports/stop_restart_2_1_excerpt.txt``): 15 events each, all pass. Seeds 3
and 11 ran on the final netlist at each grade's clocks inside sign-off's
gatesim (24 of 24 at each grade). Seed 21 ran on the final netlist after the
release, from the release run's own gate-level bench builds with the options
that gatesim gives its stop runs: at 7.5 / 28.125 ns with the flops starting at
one and at random, and at 8.333 ns starting at one; 15 events each, all pass
(``stop-restart-2.1``).

Not run or open
---------------

* The hold margin at the ``hresetn`` removal check in shift mode is 6 ps
  (runs/22, Records of m7).

  Correction, from release 2.2: the +0.006 ns is the hold check at the state
  RAM data input ``u_state_lo.u_macro/A_DIN[63]``, which follows the removal
  check in the fast corner's hold report; the ``hresetn`` removal check was
  +0.285 ns (runs/25-hold-margin.rst).
