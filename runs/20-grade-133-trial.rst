Timing trial of the 133 MHz grade at global route (trial-133-base, trial-133-lead)
==================================================================================

The 133 MHz grade runs core_clk at 7.5 ns and adc_clk at 28.125 ns on the
layout of release 2.0. Before any RTL change we laid out the 2.0 sources
unchanged at the grade's clocks and timed them where the trees, their hooks
and the repair after them are in place, at global route. Placement alone has
ideal clocks, which hide the macro-to-register skew and the clock-path
derates that make up most of a RAM read's budget, so it cannot rank the
classes. The budgets and the closure plan that follow from this record are in
the specification (Speed grade at 133 MHz).

Runs
----

All three were built by ``make trial-133`` and ``make timing-classes`` on the
sources of commit d28c1fc, each in a build folder of its own, with eight
threads. ``make timing-classes`` reads the global-route database once a
corner, with the trees propagated, wires estimated from the global routes and
the sign-off constraints of each mode (5% derates, 3% setup uncertainty), and
sorts every endpoint within 1 ns of its setup limit (0.15 ns for hold) by
class.

================= =========== ============================================== ======
run               core_clk    SRAM clock hook                                time
================= =========== ============================================== ======
grt-2.0-classes   8.333 ns    as released: a lead over 0.1 ns is buffered    4 min
trial-133-base    7.5 ns      as released                                    4 min
trial-133-lead    7.5 ns      leads of 0.45 ns (trace), 0.2 ns (state)       4 min
================= =========== ============================================== ======

At 8.333 ns the build is the 2.0 build: synthesis, placement, tree and global
route came out byte-identical to the 2.0 release's folders, so the period
variables change nothing at the defaults.

Results
-------

Worst setup slack at the slow corner, func mode, in ns (``reports/trial_133_classes.txt``):

============================== ================= ================ ================
class                          grt-2.0-classes   trial-133-base   trial-133-lead
============================== ================= ================ ================
trace RAM reads                +0.594            -0.277 (105)     -0.176 (60)
state RAM reads                +0.783            +0.036           -0.019 (1)
replica RAM reads              over 1            +0.887           +0.862
fusion loop                    +0.633            -0.006 (1)       -0.023 (1)
state write request (stage 7)  +0.659            +0.310           +0.067
channelizer                    +0.624            +0.011           +0.105
correlator MAC                 +0.703            +0.230           +0.130
``fus_ready`` port             +0.895            +0.336           +0.026
write side, gating, crossings, over 1            over 1           over 1
resets
worst hold (fast)              +0.099            +0.100           +0.099
global route overflow          0                 6                6
cells at global route          57,570            57,941           57,641
============================== ================= ================ ================

The counts in brackets are violating endpoints. The setup repair after the
tree stopped at -0.372 ns (base) and -0.265 ns (lead), both on a trace RAM
read. Synthesis at 7.5 ns gave 48,989 cells against 48,415 at 8.333 ns.

RAM reads
~~~~~~~~~

The trace read is the macro's clock-to-output and nothing else::

    u_trace_0.u_macro/B_CLK    2.307   (leaf buffer 2.179, then the hook's delay buffer, 0.128)
    u_trace_0.u_macro/B_DOUT[8] 9.256  (clock to output 6.949, derated)
    rebuffer13115, rebuffer13114 9.395 (two inverters of the repair)
    value_q[0]/D               9.422
    capture clock 2.074 + 7.5 - uncertainty 0.225 - setup 0.325 + common path 0.122 = 9.145
    slack                      -0.277

Against the 120 MHz figure the period lost 0.833 ns and the uncertainty gave
back 0.025 ns, which accounts for the 0.871 ns between +0.594 and -0.277. With
the hook as released every one of the 14 macro clock pins led its registers by
more than 0.1 ns after the tree and got a delay buffer of its own (0.13 ns),
as on the 2.0 layout. With the grade's leads only the four replica RAMs and
``u_state_lo`` (a lead over 0.2 ns) were buffered, the trace pins kept leads
of 0.17 to 0.26 ns, and the trace read gained 0.10 ns. ``u_state_hi`` kept a
lead of 0.2 ns (its clock pin at 2.137 ns, against 2.231 ns behind the delay
buffer of the base run), yet its worst read ended 0.055 ns worse, because the
repair left one ``sg13g2_buf_1`` on that bit's wire (0.24 ns, with a slew of
0.18 ns that raised the flop's setup to 0.35 ns) where the base run had two
inverters (0.13 ns). The wire between pin and flop matters as much as the
lead. A lead
that the tree builder happens to give is not enough. The trace read needs
about 0.39 ns more at global route to allow for the gap to sign-off, and the
0.6 ns skew bound, counted from the latest sink of the domain, leaves only
about 0.16 ns more lead, so the closure plan gives the trace reads a second
cycle (specification, Closure plan; design review C1 and C5).

Logic
~~~~~

The logic classes all stand within 0.1 ns of zero at 7.5 ns, where they had
0.6 to 0.7 ns at 8.333 ns. Their endpoints are spread over the fusion loop's
stages 4 and 5 (the estimate's high products, the low products, the pair
sums, the kept amplitude, the rotations), the channelizer's products and
sums, and the correlator's products, so no single stage decides it. Stage 5's
estimate shift (+0.73 ns) and stage 6's magnitudes (+0.74 ns) have room, which
the closure plan uses.

Congestion
~~~~~~~~~~

At 7.5 ns the repair added 1,669 buffers (1,282 at 8.333 ns) and global route
left six gcells one track over capacity on Metal2, Metal3 and Metal5, all
inside ``fuse`` between x = 1692 and 1771 um and y = 785 and 828 um
(``images/congestion_trial_133_base.png``, ``images/congestion_trial_133_lead.png``).
Neither trial went on to detailed routing.

The 2.0 layout judged at the grade's clocks (grade-133-on-2.0)
---------------------------------------------------------------

To see the trial's classes on a routed and extracted layout, we ran the
sign-off command's grade configuration on the released 2.0 layout, rebuilt at
8.333 ns (final DEF identical to the 2.0 build's), with ``signoff run
signoff/nueces_csc_133.toml --only gatesim,power,slack,goals`` (15 min). That
layout was never repaired for 7.5 ns, so its slack is a bound, not a result of
the grade (``reports/grade_133_on_2_0_excerpt.txt``):

============================== =============================================================
check                          result at 7.5 ns and 28.125 ns
============================== =============================================================
gatesim                        24 of 24 runs pass on the synthesized and the final netlist,
                               the stop seeds 3 and 11 among them
power                          42.61 mW in the workload, against the goal of 47.4 mW
slack                          setup -0.430 ns (func, slow), 204 of 14,733 endpoints miss;
                               hold +0.047 ns (fast), as at 8.333 ns
goals                          power passes; bin cycles and die area could not be judged,
                               because bench and size were left out of the selection
============================== =============================================================

Worst setup by class on the extracted layout, with the groups that bound them:

============================== ========= =========== ================================================
class                          worst ns  violating   worst groups
============================== ========= =========== ================================================
fusion loop                    -0.430    47          rotation_iq -0.430, amplitude_kept -0.428,
                                                     pair_sum_q -0.407, rotation_qi -0.267
state write data (stage 7)     -0.404    5           from ``fused_mag_i``
trace RAM reads                -0.397    122         u_trace_2 -0.397, u_trace_0 -0.279
correlator MAC                 -0.179    9           products -0.179, accumulators -0.148
channelizer                    -0.160    8           sum_new -0.160, products -0.010
state RAM reads                -0.037    13          u_state_lo -0.037, u_state_hi +0.004
``fus_ready`` port             +0.217    0
============================== ========= =========== ================================================

The order agrees with the trial and with the closure plan's groups: the state
words into stage 4, the kept amplitude, the pair sums behind the ``unrotated``
select, the magnitude compare ahead of the state write data and the trace
reads lead, and the worst trace read lost 0.775 ns against the 2.0 figure at
8.333 ns, close to the 0.808 ns that the period and uncertainty take. The
grade's power is 10.5% over 2.0's 38.55 mW, under the 11% that the clock
ratio gives, because hclk does not speed up.

Bench at the grade's clocks (bench-133)
---------------------------------------

The testbench now takes the adc_clk period from ``+adc_period_ns`` (31.25 ns
unless given), as it takes the core period from ``+period_ns``. Every place
that counted the adc period or the slot length in ns follows the clocks
driven: the reset lengths, the clock-loss limits (8 and 16 adc periods, the
FIFO's fill time), the ADC_HOLD release limit (64 hclk cycles counted in adc
edges at the present rate), the stall lengths in slots, the core reset phase
of the sweep and the stop acknowledge time-outs (now in core cycles). No
check was eased. At the default clocks all twelve runs print the same lines as
before, apart from the simulator's timing lines and the source line of
``$finish``. ``design_133.json`` runs all twelve at 7.5 and 28.125 ns:

==================================================== ===================================
run                                                  result
==================================================== ===================================
``signoff run signoff/nueces_csc_133.toml``          design 14 of 14, bench 18 of 18,
``--only design,bench``, 2.0 RTL                     FIGURE bin_cycles 15.00
the same with the workload at ``+adc_period_ns``     BENCH FAIL, 16.67 core cycles a bin
31.25 and core_clk at 7.5 ns (scratch copy)          (the throughput check works)
``make test`` at the default clocks                  lock, design, bench, coverage
                                                     (99.63% lines, 99.33% branches),
                                                     mutants 27/30 and 17/20
==================================================== ===================================

The class report was seen to fail on bad inputs: a cut-off JSON file, an
empty folder, an empty slack table and a short table row stop
``scripts/timing_classes.py`` with exit 1, and the timing
session on a placed database, which has no global routes, stops with
FLW-0950 instead of timing on placement estimates.

What was not run
----------------

No trial was routed, extracted or signed off, so the trial figures are
global-route estimates; only the unrepaired 2.0 layout was judged at the
grade's clocks. At 8.333 ns the same steps read 0.22 ns better on the trace read
than sign-off did on the routed 2.0 layout, and we expect a similar gap at
7.5 ns. The clock tree report, the clock gate report and the reset release
report were not run on the trials. The grade's power was measured only on the
2.0 layout.
