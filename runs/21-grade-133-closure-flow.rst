Closure flow of the 133 MHz grade at global route (grt-closure-flow)
====================================================================

The closure plan of the 133 MHz grade has three parts that live in the
constraints and the layout flow rather than in the RTL: the two-cycle trace
read, the state read cones beside the state RAMs and the bound on the SRAM
clock leads (specification, Closure plan; design review C1, C3 and C5). We
built them on the 2.0 sources and laid the block out at the grade's clocks to
global route, as in the trial (Timing trial of the 133 MHz grade at global
route), so that the two runs compare class by class.

Changes
-------

**Trace reads.** ``func.sdc`` times the path from each trace macro's
``B_DOUT`` pins to its own read-data register over two core cycles, with the
hold check at the launching edge. ``flow.sdc`` reads it through ``func.sdc``,
and ``shift.sdc`` times no core_clk path. The reason rests on the trace
wrapper of the closure RTL, which loads port B read data on the second edge
and checks that with an assertion. The 2.0 wrapper still loads on the first
edge, so on the 2.0 sources the trace read figures below are a period too
kind, and the exception must land together with the closure RTL.

**State read cones.** The floorplan finds, for each state RAM, the flops that
its output pins load, the logic from them up to the first ``fuse`` registers
and the stage 3 registers that feed the same logic with trace words. It does
so by walking the netlist, and leaves out logic that reaches no ``fuse``
register (the window answer, the write-back into the request registers) and
control nets: those that fan out to more than 16 loads through buffers, and
flags formed from 32 read-data bits or more that reach more than four loads.
The zero flag of the ``u_state_hi`` word, which selects ``phasor_next``, is
buffered to 20 loads at 7.5 ns, but synthesis at 8.333 ns splits it into copies of
five to seven, which the fanout rule alone let through (``phasor_next`` and the
stored phasor then joined the hi cone). The 64 flops are set at their pins in the two rows
next to the halo, and the cone gets a region behind them at 57% fill. The bus
region gives up the room under ``u_state_lo``'s pins and grows south by as
much. The regions are released before repair like the others, and the
read-data nets are kept from repair.

============== ====== ============ ========== ======== ===================== =====================
wrapper        flops  logic cells  registers  stage 3  flop rows             cone region
============== ====== ============ ========== ======== ===================== =====================
``u_state_lo`` 64     7,431        401        128      8,969 um2 (46%)       184,563 um2 (57%)
``u_state_hi`` 64     4,558        182        32       9,968 um2 (41%)       100,833 um2 (57%)
============== ====== ============ ========== ======== ===================== =====================

The lo side ends in the rotations, ``unrotated`` and the stored phasor, the hi
side in the estimate products, the estimate shift and ``amplitude_kept``, with
``band_i``/``band_q`` and ``reference_i``/``reference_q`` as the stage 3
registers. The bus region now spans y = 713 to 925 um west of x = 1851 um,
with a strip up to the north gap west of the lo region.

**SRAM clock bound.** The tree hook now bounds each macro clock pin's lead on
its neighbours so that the latest sink of core_clk and of scan_clk stays
within 0.6 ns less a margin of the pin, at the slow and the fast corner. The
margin (``SRAM_CLOCK_MARGIN_NS``, 0.1 ns) covers the move from the placement
estimate after the tree, where the hook judges, to the routed tree. The clock
tree report checks the same bound in every mode and corner.

Run
---

``make timing-classes CORE_CLK_PERIOD_NS=7.5 ADC_CLK_PERIOD_NS=28.125
THREADS=4`` on the sources of this record, then ``timing_classes.py --groups
60``. Floorplan to the class report took 2 min 17 s. The same command on the
trial's sources with four threads gave the trial-133-base figures again, to
the picosecond.

============================== ================ =================
class (func, slow), ns         trial-133-base   grt-closure-flow
============================== ================ =================
trace RAM reads                -0.277 (105)     over 1
state RAM reads                +0.036           +0.183
replica RAM reads              +0.887           over 1
fusion loop                    -0.006 (1)       +0.237
state write data (stage 7)     +0.310           +0.917
channelizer                    +0.011           +0.264
correlator MAC                 +0.230           +0.256
``fus_ready`` port             +0.336           +0.317
worst hold (func, fast)        +0.100           +0.100
global route overflow          6                7
cells at global route          57,941           58,044
============================== ================ =================

State reads and the stage 4 groups that take their words:

============================== ================ =================
group                          trial-133-base   grt-closure-flow
============================== ================ =================
``u_state_hi.u_read_data``     +0.036           +0.183
``u_state_lo.u_read_data``     +0.054           +0.272
``u_fuse.rotation_ii``         +0.130           +0.237
``u_fuse.rotation_qi``         +0.180           +0.284
``u_fuse.estimate_high_i``     +0.066           +0.329
``u_fuse.estimate_high_q``     +0.100           +0.322
``u_fuse.low_ii``              +0.184           +0.299
``u_fuse.pair_sum_q``          -0.006           +0.609
``u_fuse.amplitude_kept``      +0.591           +0.376
============================== ================ =================

The worst state read now has no cell on its wire (it had two repair inverters
in the trial), and the farthest read-data flop stands 132 um from its pin
(``u_state_hi``) and 128 um (``u_state_lo``). Half of the cone's cells lie
within 123 um (hi) and 151 um (lo) of the pin row after repair. No macro clock
pin was buffered, where the trial's hook buffered all 14: leads of 0.15 to
0.20 ns on the neighbours stand against bounds of 0.27 to 0.30 ns, each set
by scan_clk at the slow corner::

    [INFO FLW-0941] u_state_hi.u_macro/A_CLK     lead +0.162 ns on 140 neighbours, bound +0.283 ns (scan_clk slow, latest sink 0.383 ns later)
    [INFO FLW-0960] u_state_hi: 64 of 64 output pins load a flop, 0 flops behind a cell, farthest flop 132 um from its pin; 4888 cone cells, 123 um (median) and 168 um (90%) from the pin row

Two earlier layouts show what the flop rows do. With the cone region alone the
flops spread along the region by their fanout, up to 428 um from their pins,
and the hi read stood at +0.171 ns (overflow 1). With a strip of their own
they still moved up to 386 um along it, at +0.158 ns (overflow 7).

Global route left seven gcells one track over on Metal2 and Metal4, all
between x = 1584 and 1807 um and y = 813 and 878 um, inside the part of the
bus region that moved south (``images/congestion_grt_closure_flow.png``,
``images/placed_grt_closure_flow.png``). The channelizer and correlator were
not changed, and their gains come from a repair that had less to do in
``fuse``.

Checks on bad inputs
--------------------

* The read check of ``make timing-classes`` on a copy of this layout with one
  ``sg13g2_buf_2`` on ``u_state_hi`` ``A_DOUT[19]``: ``FLW-0961 1 cells stand
  between u_state_hi A_DOUT[19] and ...``, then ``FLW-0962 State read data
  check FAIL``, and the step stops with an error.
* The clock tree report on this layout with ``SRAM_CLOCK_MARGIN_NS=0.6``, a
  bound of no skew at all: all 84 macro lines over, ``clock trees FAIL: 85
  over a limit``, exit 1.

What failed or was not run
--------------------------

* The state read misses the +0.22 ns acceptance at global route by 0.04 ns on
  ``u_state_hi``, whose clock pin reaches 0.07 ns after its read-data flops.
  The fusion loop (+0.237 ns) and the correlator (+0.256 ns) pass it narrowly.
* The clock tree report fails on this layout for scan_clk insertion, 2.970 ns
  at the slow corner in shift mode against 2.7 ns, on wires estimated from
  placement. The trial-133-base layout fails the same way (2.963 ns), and
  release 2.0 read 2.474 ns routed, so this is the estimate and not the change.
  Macro pins stand at most 0.490 ns before the latest scan_clk sink there
  (``u_trace_0``), against the 0.5 ns bound.
* At the default clocks ``make ci-flow`` passes (the floorplan and
  placement checks, equivalence of the placed netlist, early sign-off of both
  configurations and the four-state reset run), with cones of the same
  registers as at 7.5 ns.
* Early sign-off of both configurations on this placement passes sdc,
  constrained and exceptions. Its exceptions note names the two multicycle
  lines, which the closure RTL's assertion must cover. Nothing was routed,
  extracted or signed off, and the grade's RTL changes were not in these
  sources.
