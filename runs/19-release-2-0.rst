Release 2.0 (release-2.0)
=========================

Release 2.0 was built and signed off from a clean checkout of commit 1973e96,
with an empty build folder, an empty HOME and an empty ``signoff/pending``,
through ``make signoff SIGNOFF_FLAGS=--release``. The run rebuilt the block
from synthesis to GDS, wrote the hand-off views and read them back, drew the
layout picture, ran the sign-off command under the release bars and then the
project's own reports. It took 43 minutes and exited with 0.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS nueces_csc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: bench_bin_cycles=15 synth_cells=48405 die_area_um2=3.3498e+06 cell_area_um2=9.2236e+05
            wire_length_um=3.2931e+06 power_mw=38.546 period_ns=8.333 setup_slack_ns=0.37793
            hold_slack_ns=0.047066
   PASS  bench 18 of 18, coverage 99.63% lines and 99.33% branches, mutants 27 of 30 and 17 of 20
   PASS  gatesim 24 of 24, equiv, rtl, crossings 14 of 14, slack 42 of 42, clocks 16 of 16
   PASS  power, ir (0.129%), lvs, drc (main rules), routing, goals (power_mw <= 47.4), record 16 of 16

Under the release bars the command leaves out the kit's extra DRC rules for a
block of this size. They ran on the same layout in run ``drc-extra-2.0``
(``signoff run --only drc`` on the GDS and DEF of the record run's build;
the release run rebuilt the same DEF byte for byte and a GDS that KLayout's
``strmcmp`` finds equal):
862 rules, 0 markers in every report, the well report included. The
released 1.0 and 1.1 layouts had 264 NW.b1 markers inside the replica RAMs in
that report, from sign-off's black-box cut of RAMs that stood 2.18 um apart
(runs/13); with the lower pair one row further down there are none. The
command notes that density was not checked. That run took 28 minutes.

The figures of the record run ``signoff-record-2.0`` (every group but DRC,
with ``--record``, on the same layout) are the table in ``signoff.csv``.

Own checks
----------

=================== =====================================================================
report              result
=================== =====================================================================
clock trees         PASS; insertion at slow 2.333 ns core_clk, 2.474 ns scan_clk, 1.437 ns
                    adc_clk, 1.007 ns hclk; skew 0.261 ns worst; slew 0.183 ns worst
leaf clock gates    PASS; 452 gates over 3,498 flops; gating setup +2.502 ns (slow), hold
                    +0.230 ns (fast), from ``u_fuse.stage[3]`` and ``u_replica_2.read_done_q``
reset release       PASS; 914 reset pins in 13 trees; thinnest recovery +1.719 ns (func,
                    slow), thinnest removal +0.280 ns (shift, fast)
power breakdown     38.546 mW; core_clk gated flops 5.54 mW and their gates and buffers
                    1.67 mW, ungated core_clk flops 13.10 mW and tree 7.03 mW
scan shift          SCAN PASS, 8 chains, 0 mismatches
four-state reset    XPROP PASS
=================== =====================================================================

The excerpts are in ``reports/signoff_release_2_0_excerpt.txt`` and
``reports/clock_tree_gates_2_0_excerpt.txt``. The layout carries 73,554 decap
cells, 2.43 nF at the typical corner (``make decap-capacitance``: 2.31 nF slow,
2.53 nF fast).

Stop and restart, and reset release
-----------------------------------

The stop runs of the bench (``+test=stop``) ran on the 2.0 RTL at seeds 3, 11
and 21 (``reports/stop_restart_2_0_excerpt.txt``): each passed with its 15
events, seven stops, losses and resets followed by eight withdrawn requests,
and printed the same lines before and after the last RTL change (the history
read of ``chan``). Seeds 3 and 11 ran on the final netlist of the release run
in sign-off's gate-level check, from three random starts and from all ones,
and passed. The reset release report above is at sign-off's RC corners, from
the views' SPEF.

Not run
-------

The kit's density rules. Glitch power. The power figure is the typical
corner's, in the bench's workload.
