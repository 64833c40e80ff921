Revision 0x02 as a metal-only ECO (eco-try1 to eco-try3, record-2.3)
====================================================================

Revision 0x02 bounds a COMMAND write's wait behind a pending transfer and
adds CORE_TIMEOUT (interface, Waits on the core). It was mapped by hand onto
spare cells of the 2.2 layout (``eco/spare_map.txt``) and built by the ECO
stage of ``eco/eco.mk`` on the 2.2 layout that the same build rebuilt, whose
final DEF has release-2.2's SHA-256 sum (ca273a75...ac888). Each trial below
ran the stage in build ``b27`` (the commits' working tree) and judged the
result with sign-off's checks from the patched copy.

Trials
------

``eco-try1``. The first table moved revision bit 0 to its own tie-low cell.
The scratch routing session left one short, on Metal2 at (1574.78, 799.96) um
between the new net ``_01794_`` and ``u_fuse._03652_``, whose held wire runs
straight over the tie-low cell's only pin access. That net may not move, so
bit 0 now takes the tie-low cell of bit 1, which 2.2 has routed already. The
router's other 5,239 violations were between held nets only: the first
conversion to special nets put patch centres off the 5 nm grid. Patches are
now special rectangles, grown by one grid step where the reader wants an even
side, and 1 to 6 such violations remain, all between held nets.

``eco-try2``. Sign-off's frozen (9 of 9 items, the six held layers among
them) and structure checks passed. equiv failed on one register::

   fail registers: 1 of 7687 registers' next states differ from the synthesised netlist: u_ahb_regs.wait_count_q[8]

Count bit 8 took the window decode ``_01015_`` directly through
``_08236_``, not the inverted decode that the table gave a new driver. Its pin
moved to ``net14923``, the existing inverter of the new enable, which made 53
changed nets.

``eco-try3``. equiv passed (6 of 6 items) and rtl passed (7 of 7; 1,286 of
25,307 points rest on random cycles, the multiplier registers as in 2.2).
``nueces_csc_133-eco --only slack,clocks,electrical,parasitics,routing,antenna``
passed with setup +0.161 ns and hold +0.102 ns, as in 2.2. The design review
then found that the scratch session had dropped the clock tree's non-default
rule (T2): ``net7663`` ran 27 um beside ``clknet_0_u_hclk_mux_clk`` at 0.28 um
against the rule's 0.56 um. The held wires of rule nets now grow by the rule's
extra spacing, and ``eco/ndr_check.py`` measures the result. The widened clock
wires then tripped the scratch session's antenna check on the held net
``hclk``, so the check now judges only the changed nets, whose wires are the
only new ones. Sign-off's antenna check judges the whole final layout.

============================ ================== ==================
stage check                  eco-try3           final (b27)
============================ ================== ==================
router violations, changed   0                  0
closest rule spacing         0.275 um of 0.560  0.658 um of 0.560
antenna, changed nets        0                  0
final DEF sha256             3ae063d7...        e728e2fa...
============================ ================== ==================

The stage runs in 34 s with 8 threads (``make eco-final`` from the 2.2 final
DEF: mapping check, connection, hold, routing, splice, final report and GDS).

Result against 2.2
------------------

Run ``record-2.3-120`` and ``record-2.3-133`` are every group but DRC of
``nueces_csc-eco`` and ``nueces_csc_133-eco`` with ``--record`` on the final
layout (28 passed each; lock and DRC not run). The 2.2 figures are those of
``release-2.2``.

=============================== =================== ===================
figure                          2.2                 0x02
=============================== =================== ===================
setup, 120 / 133 MHz            +0.969 / +0.161 ns  +0.969 / +0.161 ns
hold                            +0.102 ns           +0.102 ns
power, 120 / 133 MHz            39.22 / 43.28 mW    39.23 / 43.29 mW
static IR drop, 120 / 133 MHz   0.131 / 0.146%      0.131 / 0.146%
wire length                     3,615,872 um        3,618,594 um
vias                            467,381             467,493
Metal5 wire length              789,857 um          789,857 um
cells added, removed, moved,    -                   0, 0, 0, 0
resized
nets rerouted                   -                   53 (goal at most 53)
=============================== =================== ===================

``make eco-compare`` on the final layouts: every component identical, 53
nets changed, exactly the table's (37 functional, 18 of them new, 2 clock
taps, 11 tie nets, 3 revision nets), 1,456 um of their wiring replaced by
4,186 um. The GDS layers that differ are Metal1, Via1, Metal2, Via2, Metal3,
Via3 and Metal4; Via4, Metal5, TopVia1 and TopMetal1 are identical, and
TopVia2 and TopMetal2 are empty in both.

``eco/new_paths.tcl`` on the final layout (extracted at sign-off's RC corners)
gives the worst setup and hold through every used spare cell: at the slow
corner in func mode setup +3.55 ns (counter enable) and hold +0.97 ns or more,
at the fast corner hold +0.31 ns or more (``spare_hclk_01_mux2_0`` into
IRQ_ENABLE bit 3), at both grades and in both modes. No delay cell was
needed.

Own checks on the final layout at both grades (``make eco-reports``): clock
trees PASS (hclk 390 sinks, insertion 1.047 ns, skew 0.029 ns; the two flops
on the taps ``clknet_leaf_36`` and ``clknet_leaf_43`` of their own cluster, 7
loads each), reset release PASS (940 pins; the two flops' recovery 13.998 ns
and removal 0.625 ns or more, both modes), leaf gates PASS, new paths PASS.

Testbench
---------

The 0x02 bench (in ``eco/core_timeout.patch``) passes all twelve runs at both
grades. Coverage 99.64% of lines and 99.36% of branches, mutants 28 of 30 and
17 of 20 (survivors 10, 22, 93, 98, 100, all outside ``ahb_regs``); a second
draw (``--seed 2``) gave 28 of 30 and 18 of 20 and caught its three mutants in
``ahb_regs``. Fifteen faults planted one at a time in a scratch copy of
``ahb_regs`` each failed a run, for example::

   COMMAND time-out removed     windows: AHB transfer at 0008 hangs the bus (at 386657.7 ns)
   bit 3 cleared by core reset  resets: APPLY with a core reset in the 512th counted cycle: irq rose in data cycle 0, expected 514
   time-out after 511 cycles    resets: APPLY with a core reset in the 511th counted cycle: irq rose in data cycle 513

The stop runs at seed 21 (``stop-restart-2.3-first``, from the record runs' builds)
failed at 120 MHz on the RTL and on the final netlist, and passed at
133 MHz::

   BENCH FAIL: core reset in a stop: state_lo and state_hi disagree on the bins written back (at 1113463.9 ns, test stop)

The bench's check of the bins written back without being output counted a bin
as written only where its word changed. At seed 21 the state_lo words of bins
66 to 81 read 0x4000400040004000 before and after the loop, so state_lo
counted 0 bins against state_hi's 7, though both RAMs agreed with either
count. The check now takes each RAM's range of counts, from after its last
changed bin to its first unchanged one, and requires the ranges to come
within a bin. Seed 21 then passes at 120 MHz (7 bins written back but not
seen), and in the release run's builds every stop run passes
(``stop-restart-2.3``, runs/29-release-2-3.rst). The check of the 2.2 bench has the same weakness, which its seeds do
not reach.

Other runs
----------

- ``drc-extra-2.3``: ``signoff run --only drc`` of ``nueces_csc-eco`` on the
  final GDS (DEF e728e2fa...): 862 rules, 0 markers in 9 reports, the well
  report included, in 40 minutes.
- ``eco/check_map.py`` failed on the first table (``g_bit[1].low has 1 loads
  in 2.2, the table says 0``) and on the spare flops' reset net as
  ``spare_taps.txt`` wrote it at the tree stage (``net11692``; the final
  layout has ``net11051``), and passes on the table as it stands.
- ``eco/route_check.py`` fails on ``eco-try1``'s report (the short above), and
  ``eco/ndr_check.py`` on ``eco-try3``'s routing.

Not run or open
---------------

- The kit's stricter antenna deck of the sign-off notes was not run on the ECO
  GDS; sign-off's antenna check passed.
- A core reset during a stop with core_clk stopped leads to time-outs that set
  CORE_TIMEOUT (design review T3); documented, left for a base release.
- The answer sweeps of the 0x02 bench at 120 MHz are not monotonic in the
  restart time (506+3.3 ns times out, 506+8.3 ns does not); every outcome met
  its rule, and the core edge behind it was not traced.
