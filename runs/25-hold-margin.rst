Hold margin after routing (hreset-trace)
========================================

Release 2.1 signed off with a worst hold slack of +0.006 ns at both grades,
against the 0.1 ns that the flow repairs hold to (``HOLD_SLACK_MARGIN``). The
release records put that figure on the removal check from ``hresetn`` to
``u_ahb_regs.u_level_sync`` in shift mode at the fast corner. Sign-off's own
slack items say otherwise. The removal check is the first path of the fast
corner's hold report only because the report lists the asynchronous group
first. The worst hold is a write-data input of a state RAM:

.. code-block:: text

   removal/shift/fast_1p32V_m40C  0.28524 ns, hresetn to u_ahb_regs.u_level_sync.stage1_q$_DFF_PN0_/RESET_B
   removal/func/fast_1p32V_m40C   0.30081 ns, hresetn to u_ahb_regs.u_level_sync.stage1_q$_DFF_PN0_/RESET_B
   hold/shift/fast_1p32V_m40C     0.006051 ns, u_state_lo.u_request.g_slice[8].value_q[4]$_DFF_P_/Q
                                               to u_state_lo.u_macro/A_DIN[63]
   hold/func/fast_1p32V_m40C      0.006038 ns, same path

The items are the same in ``record-2.1-120``, ``record-2.1-133`` and the
release run. We traced both checks through the stages of the 2.1 build
(``closure-m7``) and changed the ECO stage so that hold keeps its margin at
sign-off.

Runs named here:

- ``hreset-before``: timing sessions on the stage databases of ``closure-m7``,
  one corner and one mode a session, at the fast corner with the mode's own
  constraints.
- ``hreset-eco``: the same build with the ECO stage of this change, rebuilt
  from ``make eco`` through ``make final`` and ``make views``, then the same
  sessions and the sign-off command's ``slack`` and ``electrical`` groups at
  both grades, and ``routing``, ``antenna``, ``lvs`` and ``parasitics`` at
  133 MHz.

Measuring
---------

Each session reads one corner's libraries, the stage database and
``constraints/shift.sdc`` or ``constraints/func.sdc`` with the trees built, and
then its parasitics: the global routes at global route, and at the later
stages placement estimates, the layout tool's extraction at nominal
capacitance or scaled to the fast corner's minimum RC (times 0.88), or the
hand-off SPEF of the final layout. On the final layout with the hand-off SPEF
the session gives +0.0062 ns at ``A_DIN[63]``, against sign-off's +0.0061 ns.
For the removal it gives +0.279 ns against +0.285 ns, because the input delay
of ``hresetn`` counts from the register nearest the mean clock arrival, and
the layout tool picks ``u_adc_fifo.following_q[10]`` where sign-off picks
``u_corr_3.g_mac[0].g_built.u_accumulators.g_slice[3].value_q[1]``, 6 ps
later.

Slack by stage
--------------

Slack in ns at the fast corner. "All reset pins" is the worst removal over the
938 timed reset pins of shift mode and the 928 of func mode, in either mode. It
lies at ``u_level_sync.stage1`` at every stage. "Hold" is the worst hold slack
of the shift session.

=========================== ===================== ========= ========= ========= ========= ==========
stage                       parasitics            removal   removal   all reset hold      A_DIN[63]
                                                  shift     func      pins      shift
=========================== ===================== ========= ========= ========= ========= ==========
global route                global routes         +0.307    +0.317    +0.307    +0.101    +0.117
routed, before the ECO      placement estimate    +0.336    +0.334    +0.334    +0.100    +0.125
routed, before the ECO      extracted, nominal    +0.273    +0.299    +0.273    +0.031    +0.031
routed, before the ECO      extracted, min RC     +0.265    +0.292    +0.265    +0.012    +0.012
after the ECO (2.1)         extracted, nominal    +0.273    +0.299    +0.273    +0.031    +0.031
final (2.1)                 hand-off SPEF         +0.279    +0.296    +0.279    +0.006    +0.006
sign-off (2.1)              sign-off              +0.285    +0.301              +0.006    +0.006
after the ECO (this change) extracted, nominal    +0.273    +0.299    +0.273    +0.122    +0.270
after the ECO (this change) extracted, min RC     +0.265    +0.292    +0.265    +0.119    +0.250
final (this change)         hand-off SPEF         +0.279    +0.296    +0.279    +0.106    +0.244
sign-off (this change)      sign-off              +0.285    +0.301              +0.107
=========================== ===================== ========= ========= ========= ========= ==========

The ECO stage of 2.1 changed nothing (``ECO touched 0 nets.``), so its
database times as the routed one. The project's reset release report on the
new layout passes in all four sections, with the worst removal +0.245 ns in
shift and +0.279 ns in func at the fast corner, as in the release run.

The removal check
-----------------

The removal at ``u_level_sync`` never came near the margin. It lost 0.034 ns
from the global-route estimate to the extracted wires and stayed at +0.27 ns
or more after that. The two clock paths shrink by about the same, and most of
the loss is on the data side (shift, fast):

========================== ============== ============== ==============
part of the path           global route   routed, ext.   final, SPEF
========================== ============== ============== ==============
port delay reference pin   0.843          0.807          0.816
``hresetn`` to RESET_B     0.349          0.323          0.323
capture clock at CLK       0.908          0.879          0.882
slack                      +0.307         +0.273         +0.279
========================== ============== ============== ==============

The data side (three slew buffers, the port buffer ``input7568``,
``rebuffer7300`` and ``fanout9217``) is the same cells at every stage, and the
ECO of this change leaves it alone. Hold repair does take the removal checks: on the routed
database, with a trial margin of 0.35 ns, it raised the ``u_level_sync``
removal above 0.35 ns. The flow repairs in one session with both corners and
``constraints/flow.sdc``, which leaves ``test_mode`` free, so the scan_clk
paths of shift mode are among the ends that it repairs.

The state RAM data inputs
-------------------------

The data inputs of the RAMs are the ends that hold repair works hardest on,
and global route leaves them at the margin (RAM write side at +0.101 ns in the
class table of ``closure-m7``). The global-route estimate reads more wire
capacitance than the extraction, on the data wires and in the clock tree. The
launching flop's clock passes a leaf clock gate and its buffer below the level
where the macro's clock pin hangs, so it shrinks more than the capture clock.
From global route to the hand-off SPEF, at ``u_state_lo.u_macro/A_DIN[63]`` in
shift mode:

========================== ============== ============== ============== ==============
part of the path           global route   routed, ext.   routed, min RC final, SPEF
========================== ============== ============== ============== ==============
launch clock at CLK        0.887          0.827          0.802          0.845
CLK to A_DIN[63]           0.398          0.357          0.340          0.336
capture clock at A_CLK     0.779          0.758          0.734          0.775
library hold time          0.387          0.391          0.392          0.395
slack                      +0.117         +0.031         +0.012         +0.006
========================== ============== ============== ============== ==============

The data path is the same three cells throughout. Only its wires change:

.. code-block:: text

   global route:  0.0452  0.1240  0.2006  1.0877 ^ u_state_lo.u_request.g_slice[8].value_q[4]$_DFF_P_/Q
                  0.0319  0.0881  0.1171  1.2105 ^ load_slew10490/X (sg13g2_buf_1)
                  0.0099  0.0339  0.0707  1.2841 ^ hold17265/X (sg13g2_buf_1)
   final, SPEF:   0.0329  0.0936  0.1794  1.0244 ^ u_state_lo.u_request.g_slice[8].value_q[4]$_DFF_P_/Q
                  0.0199  0.0584  0.0898  1.1201 ^ load_slew10490/X (sg13g2_buf_1)
                  0.0081  0.0286  0.0586  1.1810 ^ hold17265/X (sg13g2_buf_1)

Columns are load (pF), slew, delay and arrival (ns). So the routed wires take
about 0.09 ns from these ends, and sign-off's minimum RC another 0.025 ns. The
ECO stage saw none of it. It repaired hold only on a miss, and it timed both
corners on the nominal extraction, where the worst hold was +0.03 ns.

Fix
---

The ECO stage (``flow/eco.tcl``) now does three things differently:

- Each corner reads its own copy of the extraction, with the capacitance unit
  scaled to sign-off's RC corner (1.12 at the slow corner, 0.88 at the fast
  one), as the hand-off views are. The ECO then read +0.012 ns before repair.
- Hold is repaired whenever the worst hold slack is under the margin, and up
  to 0.02 ns beyond it, because the layout tool's extraction read these ends
  0.005 to 0.012 ns better than sign-off's.
- The decap cells within 10 um of the driver of each end under the margin are
  removed before the repair, and plain fill closes their sites after routing.
  The decap cells fill every free site that they can, so without this the
  hold cells found room only far from their paths.

We came to this in three trials on the same routed database:

=========================== ============ ================= ======================= ===========
ECO                         hold buffers worst hold (ns)   measured by             electrical
=========================== ============ ================= ======================= ===========
scaled, repair to 0.10      55           +0.090            final, hand-off SPEF    not run
scaled, repair to 0.12      103          +0.104            sign-off                fails
and decap cells removed     327          +0.107            sign-off                passes
=========================== ============ ================= ======================= ===========

The first trial's worst end was ``u_trace_1.u_macro/A_DIN[31]``. In the second
trial a delay cell placed far from ``u_state_lo.u_macro`` drove ``A_DIN[62]``
through 0.081 pF, 0.693 ns of slew at the slow corner against the pin's limit
of 0.5952 ns, in both modes. In the last one the repair removed 800 of the
67,263 decap cells around 99 drivers, inserted 327 hold buffers and resized
107 cells (cell area +0.1%). The router rewired 822 nets to no violations, and
the ECO stage took 10 s. ``A_DIN[63]`` now ends in ``hold17993``
(``sg13g2_dlygate4sd3_1``) beside ``hold17265``:

.. code-block:: text

   0.0019  0.0142  0.0475  1.1699 ^ hold17265/X (sg13g2_buf_1)
   0.0083  0.0350  0.2422  1.4122 ^ hold17993/X (sg13g2_dlygate4sd3_1)
                                   0.2441   slack (MET)

Sign-off after the change
-------------------------

.. code-block:: text

   nueces_csc_133  PASS slack 42 of 42, PASS electrical 19 of 19
                   setup_slack_ns=0.27537 hold_slack_ns=0.10655
   nueces_csc      PASS slack 42 of 42, PASS electrical 19 of 19
                   setup_slack_ns=1.0834 hold_slack_ns=0.10655

================================= ============ ============ ============ ============
figure (ns)                       2.1, 133     change, 133  2.1, 120     change, 120
================================= ============ ============ ============ ============
setup, worst                      +0.275       +0.275       +1.083       +1.083
hold, worst (fast, both modes)    +0.006       +0.107       +0.006       +0.107
removal, hresetn (shift, fast)    +0.285       +0.285       +0.285       +0.285
removal, hresetn (func, fast)     +0.301       +0.301       +0.301       +0.301
================================= ============ ============ ============ ============

The worst hold is now ``u_replica_3.u_macro/A_DIN[13]``, at the fast corner
in both modes. At 133 MHz the ``routing``, ``antenna``, ``lvs`` and
``parasitics`` groups pass on the new layout as well (the wire grows from
3,633,426 to 3,642,200 um).

What was not run
----------------

Only the groups named above ran on the new layout. DRC, power, IR drop,
gate-level simulation and the rest of sign-off did not, nor the clock tree
report, and the layout groups ran at 133 MHz only. The 800 decap cells are
1.2% of the block's decap cells, and the decap capacitance was not measured
again. The 0.02 ns beyond the margin comes from this one layout. The worst
hold of 2.0 (+0.047 ns) was not traced, because no report of that run names
its path.
