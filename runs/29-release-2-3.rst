Release 2.3 (release-2.3)
=========================

Release 2.3 was built and signed off from a clean checkout of commit
7f07759, with an empty build folder, an empty HOME and an empty
``signoff/pending``, through ``make signoff SIGNOFF_FLAGS=--release``. The run
rebuilt the 2.2 layout from synthesis to GDS, checked its final DEF against
release-2.2's SHA-256 sum, synthesized the patched RTL, ran the ECO stage of
revision 0x02 on the 2.2 layout, wrote the hand-off views of both layouts at
both grades and read them back, compared the two layouts mask by mask and net
by net, drew the pictures, and ran the four sign-off configurations under the
release bars, the two of 2.2 first and then the two of 0x02 from the patched
copy. The project's own reports ran on both layouts at each grade's clocks.
It took 99 minutes and exited with 0.

The rebuilt 2.2 final DEF has release-2.2's sum
(``ca273a754344cd5af5f689624595579c348750a268789e4deb71f043399ac888``). The
ECO's final DEF has the sum
``e728e2faab0c6c380c0089677c905db5de11015b632b5c18ee9acea3d0fccb9c``, that of
the layout on which ``record-2.3-120``, ``record-2.3-133`` and
``drc-extra-2.3`` ran (runs/28-revision-0x02.rst).

A first release run, ``release-2.3-first`` (commit 50819bc), signed off
``nueces_csc`` and ``nueces_csc_133`` (29 passed each) and passed every own
check on both layouts, but failed both ECO configurations on size, equiv,
gatesim and record, which all read the ECO's ``files.synth``::

   ERROR equiv        0 of 1 items passed, 24 s
           error run: files.synth: there is no file build/rev02/synth/nueces_csc.v

The sign-off target did not synthesize the patched copy, which the earlier
builds had from a separate ``make eco-synth``. It does now (7f07759), and the
run was repeated as ``release-2.3``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS nueces_csc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: synth_cells=51736 wire_length_um=3.6159e+06 power_mw=39.224 period_ns=8.333 setup_slack_ns=0.96877 hold_slack_ns=0.10175
   SIGNOFF PASS nueces_csc_133: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: synth_cells=51736 wire_length_um=3.6159e+06 power_mw=43.279 period_ns=7.5 setup_slack_ns=0.16076 hold_slack_ns=0.10175
   SIGNOFF PASS nueces_csc-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   figures: synth_cells=51644 wire_length_um=3.6186e+06 power_mw=39.233 period_ns=8.333 setup_slack_ns=0.96877 hold_slack_ns=0.10175
   SIGNOFF PASS nueces_csc_133-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   figures: synth_cells=51644 wire_length_um=3.6186e+06 power_mw=43.288 period_ns=7.5 setup_slack_ns=0.16076 hold_slack_ns=0.10175

The ECO configurations add ``frozen`` (9 of 9 items: base layers, pins,
outline and the six held layers) and their goals: 0 cells added, removed,
moved or resized and 53 nets rerouted, at most the table's 53. Their
``synth_cells`` is the synthesis of the patched RTL, the reference of
equivalence, not a count of the layout, whose cells are those of 2.2.

Own checks
----------

Both layouts' reports read the release run's views (SPEF at sign-off's RC
corners). The 2.2 layout's figures equal those of ``release-2.2``
(runs/26-release-2-2.rst). On revision 0x02, with the used spares counted
apart (runs/reports/release_2_3_excerpt.txt):

=============================== ===================================== =====================================
report                          120 MHz                               133 MHz
=============================== ===================================== =====================================
clock trees                     PASS: core_clk insertion 2.663 ns,    the same trees, PASS
                                scan_clk 2.529 ns, skew 0.453 ns,
                                slew 0.173 ns; hclk 390 sinks with
                                the two used flops, insertion 1.046
                                ns; 14 SRAM clock pins within their
                                bounds; 31 of 31 clusters with taps
reset release                   PASS: 940 pins, the two used flops    PASS: removal +0.330 ns, recovery
                                among them (recovery 13.998 ns,       +1.323 ns
                                removal 0.625 ns or more), 122 free
                                spare flop pins apart, removal
                                +0.330 ns, recovery +2.131 ns
leaf clock gates                PASS: setup +3.062 ns (slow), hold    PASS: setup +2.254 ns (slow), hold
                                +0.212 ns (fast)                      +0.212 ns (fast)
new paths of 0x02               PASS: setup +3.55 ns, hold +0.31 ns   PASS, the same hclk paths
                                or more
power by unit and domain        39.23 mW (clock 9.85 mW), spare       43.29 mW
                                cells 0.005 mW
floorplan, spare and scan       PASS on the ECO's final DEF: 1,178    the same layout
targets                         spares in place, 21 used and 1,157
                                free, reach as in 2.2, 7,684 scan
                                flops in 8 chains of 2.2's lengths
scan shift                      SCAN PASS, 8 chains                   the same netlist
four-state reset                XPROP PASS on the ECO netlist         the same netlist
=============================== ===================================== =====================================

The ECO stage's own checks passed in the same run: the table against the 2.2
DEF (73 rows, 20 spare cells, 53 nets), no router violation on a changed net,
no antenna violation on one, the closest wire to a clock rule net 0.658 um
against 0.560 um, every component identical, exactly the table's 53 nets
changed (37 functional, 2 clock taps, 11 tie, 3 revision), and of the masks
only Metal1 to Metal4 and Via1 to Via3 changed. The views of both layouts at
both grades passed their read-back, and the pictures drawn by the run equal
the committed ones.

Stop runs
---------

Seeds 3, 11 and 21 ran on the 0x02 RTL at both grades, and seed 21 on the
ECO's final netlist from all ones and from a random start at both grades,
from the release run's own bench and gate-level builds: 15 events each, all
pass (runs/reports/stop_restart_2_3_excerpt.txt). Seeds 3 and 11 run on the
final netlist inside sign-off's gate-level check (24 of 24 at each grade).

Not run or open
---------------

* The kit's extra DRC rules under the release bars, which leave them out for
  a block of this size; they ran on the same ECO GDS in ``drc-extra-2.3`` (862
  rules, 0 markers) and on the 2.2 GDS in ``drc-extra-2.2``.
* The kit's density rules (the command does not check density), and the
  kit's stricter antenna deck on the ECO GDS.
* The tap range on the 0x02 RTL (the change touches no tap logic).
* The open items of the README.
