Release 2.2 (release-2.2)
=========================

Release 2.2 was built and signed off from a clean checkout of commit c4e0c85,
with an empty build folder, an empty HOME and an empty ``signoff/pending``,
through ``make signoff SIGNOFF_FLAGS=--release``. The run rebuilt the block
from synthesis to GDS at the 133 MHz grade's clocks, wrote the hand-off views
of both grades and read them back, drew the layout picture, ran both sign-off
configurations side by side under the release bars, then the project's own
reports at each grade's clocks, the floorplan, spare and scan targets on the
final DEF, and the scan shift and four-state runs. It took 59 minutes and
exited with 0. The final DEF is byte for byte that of build ``spares-m4``, on
which ``record-2.2-120``, ``record-2.2-133`` and ``drc-extra-2.2`` ran, and the
GDS is equal to it by KLayout's ``strmcmp``.

The final DEF's SHA-256 sum is
``ca273a754344cd5af5f689624595579c348750a268789e4deb71f043399ac888``. A
metal-only ECO on 2.2 checks its rebuilt DEF against it first (specification,
Metal-only ECO procedure); a GDS streamed from that DEF carries the date of
writing in its header and is compared with ``strmcmp``.

A first release run, ``release-2.2-first`` (commit 05abe3d, the same layout),
ended in SIGNOFF PASS for both configurations but failed the project's reset
release report at both grades: it counted the reset pins of the spare flops,
whose clocks are tied low, as pins without a check (12 trees at each grade,
each for its spare pins alone). The report now counts them apart (c4e0c85),
and the run was repeated as ``release-2.2``. Nothing else changed between the
two commits.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS nueces_csc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: bench_bin_cycles=15 synth_cells=51736 die_area_um2=3.3498e+06 cell_area_um2=1.0198e+06
            wire_length_um=3.6159e+06 power_mw=39.224 period_ns=8.333 setup_slack_ns=0.96877
            hold_slack_ns=0.10175 exceptions=40 multicycles=3
   SIGNOFF PASS nueces_csc_133: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: bench_bin_cycles=15 synth_cells=51736 die_area_um2=3.3498e+06 cell_area_um2=1.0198e+06
            wire_length_um=3.6159e+06 power_mw=43.279 period_ns=7.5 setup_slack_ns=0.16076
            hold_slack_ns=0.10175 exceptions=40 multicycles=3
   PASS (both)  design 14 of 14, bench 18 of 18, coverage 99.64% lines and 99.36% branches, mutants 27 of 30 and 17 of 20
   PASS (both)  gatesim 24 of 24, equiv, rtl, structure, crossings 14 of 14, slack 42 of 42, clocks 16 of 16
   PASS (both)  electrical 19 of 19, power, ir (0.131% / 0.146%), lvs, drc (main rules), routing, goals, record 17 of 17

Under the release bars the command leaves out the kit's extra DRC rules for a
block of this size. They ran on the same GDS in run ``drc-extra-2.2``
(``signoff run --only drc`` on the build of ``spares-m4``, whose DEF the
release run rebuilt byte for byte and whose GDS ``strmcmp`` finds equal): 862
rules, 0 markers in every report (9 reports, the well report included), in 44
minutes.

Own checks
----------

Both grades' reports read the release run's views (SPEF at sign-off's RC
corners):

=============================== ===================================== =====================================
report                          120 MHz                               133 MHz
=============================== ===================================== =====================================
clock trees                     PASS: core_clk insertion 2.663 ns,    the same trees, PASS
                                scan_clk 2.529 ns, skew 0.453 ns,
                                slew 0.173 ns, 14 SRAM clock pins
                                within their lead bounds (closest
                                ``u_state_hi`` +0.333 of +0.349 ns);
                                31 of 31 spare clusters with a tap
                                on every branch and their resets
reset release                   PASS: 938 pins in 13 trees, 124       PASS: removal +0.330 ns, recovery
                                spare flop pins apart, removal        +1.323 ns, every flop released
                                +0.330 ns (``hresetn`` to             within 7.5 ns
                                ``u_level_sync``), recovery +2.131 ns
leaf clock gates                PASS: setup +3.062 ns (slow), hold    PASS: setup +2.254 ns (slow), hold
                                +0.212 ns (fast)                      +0.212 ns (fast)
power by unit and domain        39.22 mW (clock 9.85 mW), spare       43.28 mW (clock 10.87 mW)
                                cells 0.19 uW
floorplan, spare and scan       PASS on the final DEF: 1,178 spares   the same layout
targets                         as listed, reach within 144 of 150,
                                354 and 365 of 380 um, 7,684 scan
                                flops in 8 chains, 124 spare flops
                                apart
scan shift                      SCAN PASS, 8 chains                   the same netlist
four-state reset                XPROP PASS                            the RTL
=============================== ===================================== =====================================


Stop runs on the final netlist
------------------------------

Seed 21 ran on the final netlist from the gate-level bench builds of the
records' gate-level check (the same netlist; the release rebuilt the DEF byte
for byte), with the options of sign-off's stop runs, from all ones and from a
random start at each grade: 15 events each, all pass, with the same words and
pulses as the RTL (runs/reports/stop_restart_2_2_excerpt.txt). Seeds 3 and 11
run on the final netlist inside sign-off's gate-level check (24 of 24 at each
grade).

Not run or open
---------------

* The metal-only ECO procedure and an ECO that uses the spares.
* The kit's density rules (the command does not check density).
* The open items of the README (reach against the tight paths on 2.2, the
  spare flops' single reset, the ungated taps at the root only, the deeper
  trees, the hold allowance from one layout).
