Closure of the 133 MHz grade
============================

The closure plan (specification, Speed grade at 133 MHz, Closure plan) was
built in three steps: the two-cycle trace read and the fusion stages first,
then the channelizer, correlator and output skid, then the flow's part (trace
multicycle, state read regions and the SRAM clock bound, run
``grt-closure-flow``, runs/21). Each step was laid out at 7.5 / 28.125 ns to
global route and judged by class and register group with ``make
timing-classes`` and ``scripts/timing_classes.py --groups 200``, against the
acceptance of +0.22 ns for every setup class and group at the slow corner, no
negative hold at the fast corner and no global route overflow.

Runs ``closure-trial-1`` to ``closure-trial-3`` were made in a scratch clone
with a local copy of the trace multicycle (the same pins as the committed
one), before the flow's part landed. Runs ``closure-m1`` to ``closure-m5`` are
builds of the main line with every part in.

Trace read assertion on bad input
---------------------------------

The two-cycle trace read rests on three assertions in ``sram_trace``. Two
scratch copies of the wrapper were run through the bench on the RTL of commit
6dcdd15 and not committed (``reports/trace_assertion_bad_input.txt``):

* ``assert-first-edge``: the read-data register loads on the first edge after
  the macro acts (its enable is ``read_done_q``). All 12 runs fail on
  ``sram_trace.sv:124``. The data itself stays right in RTL simulation, since
  the macro model's output holds, so only the assertion sees it.
* ``assert-back-to-back``: port B stays enabled for two cycles a read. All 12
  runs fail on ``sram_trace.sv:123``.

A first version of the assertions watched the enable registers rather than the
wires into the macro and the read-data register, and the same two scratch
copies passed the bench; they were rewritten before the commit.

Trial builds
------------

**closure-trial-1** (commits 4c2f90a and 6dcdd15: trace reads over two cycles,
fusion stages 4 to 7 split). The trace reads left the 1 ns list. The worst
fusion group became stage 5, from ``low_qi`` into ``normalized_q``
(+0.124 ns), where the estimate's 33-bit add (3.2 ns as synthesized, a ripple
of ``a21oi`` cells) was followed by the shifter, the fit test and the
saturation select. Stage 6 had over 1 ns.

**closure-trial-2** (5082483: stage 5 registers the shifted low byte, the fit
test for every shift and the sign; stage 6 saturates). Fusion's stage 5 went
to +0.293 ns (``fits_q``); fusion's worst group was then stage 4 (``high_iq`` +0.178 ns),
with the channelizer (+0.170 ns) and correlator (+0.169 ns) close to it.
Repair had worked to zero slack, so every group near the limit ended near it.

**closure-trial-3** (c597c7a: setup repaired to a 0.25 ns margin). Channelizer
+0.189, fusion +0.201, correlator +0.336 ns; overflow 0; hold +0.099 ns. The
layout was routed and its slack signed off at both grades
(``closure-trial-3-signoff``, ``signoff run --only slack``): 7.5 ns setup
+0.053 ns, hold +0.048 ns; 8.333 ns setup +0.861 ns. By class on the sign-off
command's slack table, the state reads were the only class short of the
acceptance: +0.053 ns at sign-off against +0.059 ns at global route, so for
the RAM reads global route and sign-off agreed within 0.01 ns on this layout.

============================== ============ ============ ============ ===================
class (func, slow, setup)      trial-1 grt  trial-2 grt  trial-3 grt  trial-3 sign-off
============================== ============ ============ ============ ===================
state RAM reads                +0.061       +0.090       +0.059       +0.053
channelizer                    +0.113       +0.170       +0.189       +0.223
fusion loop                    +0.124       +0.178       +0.201       +0.254
correlator MAC                 +0.131       +0.169       +0.336       +0.356
``u_state_hi`` write data      +0.309       +0.194       +0.293       +0.393
``fus_ready`` port             +0.305       +0.522       +0.609       +0.632
============================== ============ ============ ============ ===================

Main-line builds
----------------

**closure-m1** (dd5532c: every part of the plan in). The channelizer's
multiplier registers grew it past the replica block at 57% (FLW-0933), so its
column now stops 20 um west of the block at up to 65% (64%). Every class
passed: state reads +0.349, channelizer +0.393, fusion +0.438, correlator
+0.465 ns. Global route ended 4 gcell edges over capacity after repair (9 in
the first route), vertical, at x 1570 to 1780 um, y 820 to 842 um, along the
south edge of the ``u_state_lo`` read region, where the lower bands' trace
words cross from ``u_trace_2`` and ``u_trace_3`` to ``band_i``/``band_q``.

**closure-m2** (cones at 53% instead of 57%; at 50% the ``u_state_lo`` region
needed 320 um, over the floorplan's bound of a third of fusion's height).
Overflow 2 edges after repair, now at the south-east corner of the bus region
(x 1570, y 777 um, with ``u_ahb_regs`` nets among the band words) and in
fusion below it. State reads fell to +0.227 ns.

**closure-m3** (fusion's cells outside the read regions padded by a site on
each side in global placement, as the closure plan foresaw). Overflow 1 edge
after repair, at the bus region's corner. State reads +0.201 ns. The worst
state read path showed why the state reads moved between builds with no
change near them: the ``u_state_hi`` clock pin arrived 0.08 ns after its
earliest read-data flop (1.955 against 1.874 ns), against 0.09 ns before in
m1.

**closure-m4** (the tree hook moves a state RAM clock pin one level up its
tree when it does not lead its earliest read-data flop by 0.1 ns). The hook
did not act: at the placement estimate after the tree it saw both pins 0.16
to 0.18 ns ahead of their flops, and the global-route layout equalled m3's.
The estimate after the tree and global route disagreed by about 0.25 ns on
that pin, more than the margin the hook allows for; the hook stays as a guard
and is listed as a weakness below.

**closure-m5** (bus region sized at 50% instead of 57%). The first route had
3 edges over and its reroutes cleared them, so global route ended with no
overflow. Every setup class and group passed the acceptance, and no hold was
negative. m5 was routed and signed off (below) and missed the power goal at
7.5 ns.

**closure-m6** (fusion's loop registers behind leaf gates, commit 6fc5694).
Global route ended with no overflow, but the state reads fell to +0.209 ns:
the ``u_state_hi`` clock pin again arrived 0.07 ns after its earliest
read-data flop, while the hook's estimate after the tree saw it 0.13 ns ahead.

**closure-m7** (the hook's lead target for the state RAM pins raised to
0.3 ns at its estimate, the gap seen between the estimate and global route in
m3, m5 and m6). The hook moved both state RAM pins one level up the tree
(estimate: ``u_state_lo`` 0.175 to 0.266 ns ahead, ``u_state_hi`` 0.134 to
0.238 ns), within their bounds. At global route ``u_state_hi``'s pin led its
earliest flop by 0.055 ns and the state reads had +0.301 ns. Overflow 0 after
the reroutes (3 edges in the first route), worst hold +0.101 ns.

============================== ======== ======== ======== ======== ======== ======== ========
class (func, slow, setup)      m1       m2       m3       m4       m5       m6       m7
============================== ======== ======== ======== ======== ======== ======== ========
state RAM reads                +0.349   +0.227   +0.201   +0.201   +0.243   +0.209   +0.301
channelizer                    +0.393   +0.404   +0.304   +0.304   +0.353   +0.376   +0.421
fusion loop                    +0.438   +0.505   +0.346   +0.346   +0.455   +0.365   +0.487
correlator MAC                 +0.465   +0.539   +0.425   +0.425   +0.549   +0.498   +0.584
``fus_ready`` port             +0.665   +0.936   +0.882   +0.882   +0.587   +0.843   +0.531
trace RAM reads                > 1      > 1      > 1      > 1      > 1      > 1      > 1
worst hold, fast corner        +0.087   +0.108   +0.109   +0.109   +0.069   +0.100   +0.101
overflow after repair (edges)  4        2        1        1        0        0        0
============================== ======== ======== ======== ======== ======== ======== ========

The m7 class report is ``reports/closure_m7_classes.txt``. The read-data check
passed in every main-line build (no cell between a state ``DOUT`` pin and its
flop).

Sign-off of m5
--------------

m5 was routed and finished with the ECO stage (``make final``), and its slack
signed off at 7.5 ns first (``closure-m5-slack``, ``signoff run --only
slack``): setup +0.267 ns, hold +0.048 ns.

Bench at other tap counts and stop runs
---------------------------------------

``tap-range-2.1`` (``make tap-range`` on commit d5d61d1, RTL as released):
14 and 16 taps with ``design.json`` and ``design_133.json``, 12 of 12 runs each,
15.00 cycles a bin. ``stop-restart-2.1``: the bench's stop runs, seeds 3, 11
and 21, at 7.5 / 28.125 ns and at 8.333 / 31.25 ns on the same RTL, 15 events
each, all pass (``reports/stop_restart_2_1_excerpt.txt``). Seeds 3 and 11 on
the final netlist are in the release run's gatesim.

Power of m5 and the gated fusion registers
------------------------------------------

Both configurations were signed off on m5 with every group but DRC
(``record-m5-120`` and ``record-m5-133``, each with ``--record`` in a folder of
its own). Every check passed at 8.333 ns (setup +1.075 ns, hold +0.048 ns,
44.01 mW). At 7.5 ns every check passed but the goals: the workload drew
48.61 mW against 47.4 mW (setup +0.267 ns, hold +0.048 ns, gatesim 24 of 24,
mutants and coverage at their bars). The closure had added 5.5 mW at
8.333 ns over release 2.0's 38.55 mW. The power breakdown of the 7.5 ns run
(``scripts/power_breakdown.py``) gave:

=============================== ========= =======================================
group                           mW        note
=============================== ========= =======================================
``u_chan``                      10.25     7.62 in flops; the new half products
                                          and negated sums 1.64
``u_corr_0`` to ``u_corr_3``    4 x 2.93  ``u_parts`` 0.68 each, toggling in
                                          half the cycles
``u_fuse``                      6.08      5.57 in 1,139 free-running flops whose
                                          Q changed in 1% to 3% of the cycles
clock tree and gates            11.56
=============================== ========= =======================================

The fusion flops were the one group whose power was nearly all clock, since a
loop holds them 7 of every 15 cycles at most. Commit 6fc5694 clocks the loop
registers of stages 3 to 6 through leaf gates enabled by their stage flag
(``closure-m6``). The records of m5 were not committed.

Records of m7
-------------

m7 was routed and finished (``make final``), and both configurations were
run on it with every group but DRC and ``--record``, side by side, each in a
folder of its own (``record-2.1-120``, ``record-2.1-133``); ``signoff.csv``
holds both sets of rows. Every group passed at both grades:

=========================== ==================== ====================
figure                      120 MHz              133 MHz
=========================== ==================== ====================
setup slack, worst          +1.083 ns            +0.275 ns
hold slack, worst           +0.006 ns            +0.006 ns
power in the workload       38.83 mW             42.84 mW
gatesim                     24 of 24             24 of 24
mutants (all, control)      bars met             bars met
=========================== ==================== ====================

The worst hold at both grades is the removal check from the ``hresetn`` pin
to ``u_ahb_regs.u_level_sync`` in shift mode at the fast corner, +0.006 ns,
which the flow's hold repair did not raise to its 0.1 ns margin; the cause
was not traced. It was +0.047 ns on 2.0.

Correction, from release 2.2: the +0.006 ns is the hold check at the state RAM
data input ``u_state_lo.u_macro/A_DIN[63]``, which follows the removal check
in the fast corner's hold report; the ``hresetn`` removal check was +0.285 ns
(runs/25-hold-margin.rst).

Weaknesses and what was not run
-------------------------------

* The state reads move by up to 0.15 ns from build to build with the tree's
  arrival at the ``u_state_hi`` clock pin, and the tree hook judges that pin on
  the placement estimate, which read it 0.2 to 0.25 ns earlier than global
  route did. The cause of that gap was not found. The hook's 0.3 ns target is
  taken from three builds (m3, m5, m6), not derived.
* Synthesis makes the estimate's and the amplitude's adders as ripple chains;
  the stage splits and the repair margin were the fix, not a faster adder.
* The trial builds' multicycle was a local copy, not the committed file.
* The hold margin at the ``hresetn`` removal check is 6 ps at sign-off.
