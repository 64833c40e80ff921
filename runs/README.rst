Nueces-CSC runs
===============

One row per run that decided something. Figures are from the run named in the
first column; the records beside this file give the cause and the fix.

============================ ============== ======== ========= ========= ========== ========= =========== ==================
run                          stage reached  WNS ns   TNS ns    hold ns   overflow   DRC       cells       area um2
============================ ============== ======== ========= ========= ========== ========= =========== ==================
synth-taps12                 synthesis      -1.21 e  n/a       n/a       n/a        n/a       42,103      1,661,491
synth-taps8                  synthesis      -1.22 e  n/a       n/a       n/a        n/a       40,987      1,629,021
cts-distance-160             clock tree     0.00 p   0.00 p    0.10 p    n/a        n/a       47,928      1,780,720
route-first                  GDS            0.438    0.00      0.028     3 d        0         48,624      1,784,795
route-sram-clocks            GDS            0.429    0.00      0.042     2 d        0         54,994      1,886,097
signoff-whole-500            sign-off       0.449    0.00      0.033     n/a        0         56,240      1,898,789
cts-distance-800             detailed route 0.41 g   0.00 g    0.10 g    4 d        0         56,311      1,897,600
route-distance-800           GDS            0.347    0.00      0.041     4 d        0         56,706      1,913,574
signoff-frozen               sign-off       0.347    0.00      0.041     4 d        n/a       56,706      1,913,574
grt-frozen-rebuilt           global route   0.42 g   0.00 g    n/a       4          n/a       n/a         n/a
grt-port-buffers             global route   0.39 g   0.00 g    n/a       3          n/a       n/a         n/a
grt-regions-seam             global route   0.46 g   0.00 g    n/a       1          n/a       n/a         n/a
place-two-cut-stacks         placement      0.335 s  0.00 s    n/a       n/a        n/a       n/a         n/a
grt-two-cut-stacks           global route   0.45 g   0.00 g    n/a       0          n/a       n/a         n/a
signoff-grt                  sign-off       0.410    0.00      0.046     0          0         56,162      1,910,339
signoff-rtl-change           sign-off       0.378    0.00      0.053     0          0         56,907      1,915,400
signoff-release              sign-off       0.378    0.00      0.053     0          0         56,907      1,915,400
eco-first-cones              routed ECO     -0.810 x n/a       0.093 x   n/a        n/a       n/a         n/a
eco-matched-cones            sign-off       0.174    0.00      0.098     n/a        0         58,004      1,925,767
eco-signoff-record           sign-off       0.191    0.00      0.105     5 w        0         57,998      1,925,644
release-1.1                  sign-off       0.191    0.00      0.105     5 w        0         57,998      1,925,644
power-base                   GDS            n/a      n/a       n/a       n/a        n/a       n/a         n/a
gated-1                      GDS            0.558    0.00      0.057     0          n/a       n/a         n/a
gated-check                  sign-off       0.570    0.00      0.042     0          0         n/a         1,932,898
cts-unbuffered               GDS            0.00 f   0.00 f    0.06 f    0          n/a       n/a         n/a
gated-outline                sign-off       0.378    0.00      0.047     0          0         57,580      1,937,644
signoff-record-2.0           sign-off       0.378    0.00      0.047     0          0         57,591 c    1,937,679
release-2.0                  sign-off       0.378    0.00      0.047     0          0         57,591 c    1,937,679
grt-2.0-classes              global route   0.594 g  0.00 g    0.099 g   0          n/a       57,570      1,937,581
trial-133-base               global route   -0.277 g -15.65 g  0.100 g   6          n/a       57,941      1,939,134
trial-133-lead               global route   -0.176 g -6.13 g   0.099 g   6          n/a       57,641      1,936,428
grt-closure-flow             global route   0.183 g  0.00 g    0.100 g   7          n/a       58,044      1,939,812
closure-trial-1              global route   0.061 g  0.00 g    0.100 g   n/r        n/a       n/r         n/a
closure-trial-2              global route   0.090 g  0.00 g    0.099 g   0          n/a       58,080      n/a
closure-trial-3              global route   0.059 g  0.00 g    0.099 g   0          n/a       58,252      n/a
closure-trial-3-signoff      sign-off       0.053    0.00      0.048     0          n/a       n/a         n/a
closure-m1                   global route   0.349 g  0.00 g    0.087 g   4          n/a       61,096      n/a
closure-m2                   global route   0.227 g  0.00 g    0.108 g   2          n/a       61,291      n/a
closure-m3                   global route   0.201 g  0.00 g    0.109 g   1          n/a       61,131      n/a
closure-m4                   global route   0.201 g  0.00 g    0.109 g   1          n/a       61,131      n/a
closure-m5                   global route   0.243 g  0.00 g    0.069 g   0          n/a       62,294      n/a
closure-m5-slack             sign-off       0.267    0.00      0.048     0          n/a       n/a         n/a
record-m5-120                sign-off       1.075    0.00      0.048     0          n/a       n/a         2,023,114
record-m5-133                sign-off       0.267    0.00      0.048     0          n/a       n/a         2,023,114
closure-m6                   global route   0.209 g  0.00 g    0.100 g   0          n/a       61,261      n/a
closure-m7                   global route   0.301 g  0.00 g    0.101 g   0          n/a       61,240      n/a
record-2.1-120               sign-off       1.083    0.00      0.006     0          n/a       n/a         2,016,154
record-2.1-133               sign-off       0.275    0.00      0.006     0          n/a       n/a         2,016,154
release-2.1                  sign-off       0.275    0.00      0.006     0          0         61,258 c    2,016,154
spares-m1                    global route   0.362 g  0.00 g    0.099 g   0          n/a       n/r         n/a
spares-m1-signoff            sign-off       0.343    0.00      0.046     0          n/a       n/r         n/a
spares-m2                    global route   0.397 g  0.00 g    0.100 g   3          n/a       n/r         n/a
spares-m3                    global route   0.332 g  0.00 g    0.100 g   0          n/a       n/r         n/a
spares-m4                    global route   0.293 g  0.00 g    0.094 g   0          n/a       62,164      n/a
record-2.2-120               sign-off       0.969    0.00      0.102     0          n/a       n/a         2,035,144
record-2.2-133               sign-off       0.161    0.00      0.102     0          n/a       n/a         2,035,144
release-2.2-first            sign-off       0.161    0.00      0.102     0          0         62,567 c    2,035,144
release-2.2                  sign-off       0.161    0.00      0.102     0          0         62,567 c    2,035,144
eco-try1                     ECO route      n/a      n/a       n/a       n/a        1 r       62,567 c    n/a
eco-try2                     ECO final      n/a      n/a       n/a       n/a        0 r       62,567 c    n/a
eco-try3                     sign-off part  0.161    0.00      0.102     0          0 r       62,567 c    n/a
record-2.3-120               sign-off       0.969    0.00      0.102     0          n/a       62,567 c    2,035,144
record-2.3-133               sign-off       0.161    0.00      0.102     0          n/a       62,567 c    2,035,144
drc-extra-2.3                sign-off drc   n/a      n/a       n/a       n/a        0         62,567 c    n/a
release-2.3-first            sign-off       0.161    0.00      0.102     0          0         62,567 c    2,035,144
release-2.3                  sign-off       0.161    0.00      0.102     0          0         62,567 c    2,035,144
long-4                       global route   1.062 g  0.00 g    n/r       0          n/a       52,295 s    n/a
long-8                       global route   0.874 g  0.00 g    0.100 g   0          0         52,295 s    n/a
long-10                      global route   0.620 g  0.00 g    0.100 g   0          0         52,295 s    n/a
long-11                      global route   1.039 g  0.00 g    n/r       1          0         52,165 s    n/a
long-12                      global route   1.017 g  0.00 g    0.098 g   0          n/r       52,165 s    n/a
long-13                      global route   0.905 g  0.00 g    0.095 g   0          0         52,165 s    n/a
long-13-signoff              sign-off       0.837    0.00      0.106     0          0         n/a         2,818,962
main-3.0-1                   sign-off part  -0.879   n/r       0.100     0          n/a       n/a         n/a
main-3.0-2                   sign-off part  0.243    n/r       0.100     0          n/a       n/a         n/a
main-3.0-3                   placement      n/a      n/a       n/a       n/a        n/a       n/a         n/a
main-3.0-4                   sign-off part  0.351    n/r       0.115     0          n/a       51,766 s    n/a
record-3.0-120               sign-off       1.159    0.00      0.115     0          n/a       51,766 s    2,039,187
record-3.0-133               sign-off       0.351    0.00      0.115     0          n/a       51,766 s    2,039,187
release-3.0-512              sign-off       0.351    0.00      0.115     0          0         51,766 s    2,039,187
main-3.0-5                   sign-off part  0.330    n/r       0.111     0          n/a       51,999 s    n/r
main-3.0-6                   sign-off part  0.311    n/r       0.112     0          n/a       51,999 s    2,041,602
record-3.0b-120              sign-off       1.119    0.00      0.112     0          n/a       51,999 s    2,041,602
record-3.0b-133              sign-off       0.311    0.00      0.112     0          n/a       51,999 s    2,041,602
release-3.0b-512-first       sign-off       0.311    0.00      0.112     0          0         51,999 s    2,041,602
main-3.0-7                   sign-off part  0.374    n/r       0.091     0          n/a       51,999 s    n/r
release-3.0b-512             sign-off       0.374    0.00      0.091     0          0         51,999 s    2,040,497
long-14                      sign-off part  0.364    n/r       0.102     0          n/a       52,618 s    n/r
long-14-signoff              sign-off       0.364    0.00      0.102     0          0         52,618 s    2,824,216
release-3.0c-512-first       GDS            n/r      n/r       n/r       0          n/a       52,268 s    n/r
record-3.0c-120              sign-off       1.129    0.00      0.096     0          n/a       52,268 s    2,043,910
record-3.0c-133              sign-off       0.321    0.00      0.096     0          n/a       52,268 s    2,043,910
release-3.0c-512             sign-off       0.321    0.00      0.096     0          0         52,268 s    2,043,910
long-15-signoff              sign-off       0.230    0.00      0.088     0          0         52,646 s    2,824,871
release-3.0d-512             sign-off       0.321    0.00      0.096     0          0         52,268 s    2,043,910
long-16-release              sign-off       0.230    0.00      0.088     0          0         52,646 s    2,824,871
============================ ============== ======== ========= ========= ========== ========= =========== ==================

An "e" marks a synthesis estimate, not a timed layout, a "p" timing on wires
estimated from placement, after the repair that follows the clock tree, and a
"g" timing on global routes.
``signoff-release`` is the release run, a clean checkout of 3aa5edd through
``make signoff SIGNOFF_FLAGS=--release`` (``12-signoff-release.rst``).
The ``eco-`` rows are layouts of the band-enable ECO on the 1.0 database
(``15-eco-band-enable.rst``); an "x" marks the layout tool's own extraction
at the slow corner, a "w" the tracks over derated capacity that the layout
tool warned of when detailed routing reloaded the ECO's global routes.
``eco-matched-cones`` failed sign-off's clock slew limit,
``eco-signoff-record`` ran every sign-off group but DRC. ``release-1.1`` is the
1.1 release run, a clean checkout of b2874ae through ``make signoff
SIGNOFF_FLAGS=--release``, whose row is its ECO layout
(``16-release-1-1.rst``).
``power-base`` is the 1.1 RTL in the sources laid out with the 1.0 scripts,
with only sign-off's power check run on it (58.61 mW). ``gated-1`` is the
first gated layout (power, slack, clocks and electrical only; 38.00 mW),
``gated-check`` the same RTL with every group but bench, coverage, mutants and
DRC, which failed the die goal, ``cts-unbuffered`` a trial without the buffers
under the leaf gates, whose clock slew broke the limit (an "f" marks the
flow's own figures), and ``gated-outline`` the gated RTL on the frozen
outline (38.49 mW). Their record is ``17-power.rst``. ``signoff-record-2.0``
is the same RTL with decap cells placed before detailed routing, every sign-off
group but DRC with ``--record``, and ``release-2.0`` the 2.0 release run, a
clean checkout of 1973e96 through ``make signoff SIGNOFF_FLAGS=--release``,
which rebuilt the same DEF (``19-release-2-0.rst``). A "c" counts the cells that
the views' netlist links, without the decap cells.
``grt-2.0-classes`` is the 2.0 build at 8.333 ns timed by class at global
route, and ``trial-133-base`` and ``trial-133-lead`` the same sources at the
133 MHz grade's 7.5 ns, with the SRAM clock hook as released and with the
grade's leads (``20-grade-133-trial.rst``). ``grt-closure-flow`` is the same
sources with the closure's two-cycle trace read, state read regions and SRAM
clock bound (record "Closure flow of the 133 MHz grade at global route"). Their WNS and TNS are the func
mode at the slow corner and their hold the fast corner, from ``make
timing-classes``, and their overflow counts gcells over capacity.
The ``closure-`` rows are the closure of the 133 MHz grade at 7.5 ns
(``22-grade-133-closure.rst``): ``closure-trial-1`` to ``-3`` in a scratch
clone with a local copy of the trace multicycle, ``closure-m1`` to ``-m5``
builds of the main line, whose overflow counts gcell edges still over
capacity after the repair at global route. An "n/r" was not read before the
build was replaced. The ``-signoff`` and ``-slack`` rows are ``signoff run
--only slack`` of the grade's configuration on the routed layout, worst over
both modes and all corners at 7.5 ns. ``record-m5-120`` and ``-133`` are every
sign-off group but DRC on the m5 layout at each grade; the grade's run failed
the power goal (48.61 mW, 44.01 mW at 120 MHz), and its rows were not
committed. ``record-2.1-120`` and ``record-2.1-133`` are the same groups on the
m7 layout, with ``--record``, whose rows are in ``signoff.csv``: every group
passed at both grades (38.83 and 42.84 mW); the worst hold is the removal
check from ``hresetn`` in shift mode at the fast corner (22-grade-133-closure.rst).
``release-2.1`` is the 2.1 release run, a clean checkout of 002f796 through
``make signoff SIGNOFF_FLAGS=--release``, SIGNOFF PASS for both configurations;
its row gives the 133 MHz figures, the 120 MHz setup slack being +1.083 ns
(``23-release-2-1.rst``). The ``spares-`` rows are the builds of release 2.2
with spare cells (``24-spare-cells.rst``); ``spares-m1-signoff`` is every group
of ``nueces_csc_133`` but lock, design, DRC and record on the routed m1 layout
(26 passed, 43.43 mW). Its hold of +0.046 ns and 2.1's +0.006 ns are state RAM
data inputs, not the ``hresetn`` removal check, which 2.1 read wrongly from the
hold report (``25-hold-margin.rst``). ``record-2.2-120`` and ``-133`` are every
group but DRC on the spares-m4 layout with ``--record`` (27 passed at each
grade). ``release-2.2-first`` (05abe3d) passed sign-off at both grades and
failed the project's reset release report on the spare flops' unclocked reset
pins; ``release-2.2`` (c4e0c85) repeated it with the report fixed, SIGNOFF PASS
for both configurations and every own check passing; their rows give the 133
MHz figures, the 120 MHz setup slack being +0.969 ns (``26-release-2-2.rst``).
An "x" marks sign-off's cell area without the macros.
The global-route rows and the cause of their overflow are in
``11-global-route.rst``. An "s" marks the placed slack at the slow corner with
ideal clocks after a setup repair in a scratch session (-0.554 ns before it).
The GDS rows give the worst slack of sign-off's timing check over both
modes and all three corners, on its own extraction. A "d" counts tracks over
the derated capacity of the global router's layers (Metal2 0.65, Metal3 0.5,
above 0.15) on edges that still had free tracks. DRC is the detailed router's
final count. Cells are placed standard cells without fill. Areas include the
1,015,314 um2 of macros.

Bench and check runs
--------------------

These runs need no layout, or only read one. Each has its record beside this
file.

=========================== ================================================ ======================================
run                         what it decided                                  outcome
=========================== ================================================ ======================================
stop-restart                stop and restart in the sustained workload,      7 events a run, seeds 3, 11 and 21 on
                            seeds 3, 11 and 21 (``07-stop-restart.rst``)     the RTL and seeds 3 and 11 on the
                                                                             release run's routed netlist pass
reset-cases                 every reset case of the bench                    15 cases pass; case 15 failed on the
                            (``08-reset-cases.rst``)                         frozen RTL and led to the one RTL
                                                                             change after the freeze
tap-range                   the bench at 12, 13 and 16 taps                  all 12 runs pass at each length
                            (``09-tap-range.rst``)
signoff-release-drc-extra   the kit's main and extra DRC rules on the        862 rules, 0 markers outside the
                            release run's GDS (``12-signoff-release.rst``)   kit's SRAMs
eco-drc-extra               the kit's main and extra DRC rules on the ECO    862 rules, 0 markers outside the
                            GDS (``16-release-1-1.rst``)                     kit's SRAMs
decap-cases                 the kit's main rules on small layouts of decap   22 cases as expected; M1.b only where a
                            cells and drawn Via1 pads (``18-decap.rst``)     pad ends at the decap cell's outline
stop-restart-2.0            the stop runs on the 2.0 RTL, seeds 3, 11, 21    15 events a run, all pass
                            (``19-release-2-0.rst``)
drc-extra-2.0               the kit's main and extra DRC rules on the 2.0    862 rules, 0 markers, the well report
                            GDS (``19-release-2-0.rst``)                     included
grade-133-on-2.0            gatesim, power and slack of the grade's sign-off gatesim 24 of 24, power 42.61 mW;
                            configuration on the routed 2.0 layout           setup -0.430 ns, 204 endpoints miss
                            (``20-grade-133-trial.rst``)                     (a layout built for 8.333 ns)
bench-133                   the 12 bench runs at the 133 MHz grade's clocks  all pass, 15.00 cycles a bin; at the
                            on the 2.0 RTL (``20-grade-133-trial.rst``)      default clocks every run prints the
                                                                             same lines as before
assert-first-edge           a scratch copy of ``sram_trace`` that loads its  all 12 bench runs fail: "Assertion
                            read data on the first edge, on the closure RTL  failed in nueces_tb.dut.u_trace_1"
                            (``22-grade-133-closure.rst``)                   (``sram_trace.sv:124``)
assert-back-to-back         a scratch copy that holds the port B enable two  all 12 bench runs fail:
                            cycles (``22-grade-133-closure.rst``)            ``sram_trace.sv:123``
tap-range-2.1               the bench at 14 and 16 taps with both design     48 runs pass, 15.00 cycles a bin
                            files on the closure RTL
                            (``22-grade-133-closure.rst``)
drc-extra-2.1               the kit's main and extra DRC rules on the 2.1    862 rules, 0 markers, the well report
                            GDS (``23-release-2-1.rst``)                     included
stop-restart-2.1            the stop runs on the closure RTL, seeds 3, 11,   15 events a run, all pass; seed 21
                            21, at 7.5 / 28.125 and at 8.333 / 31.25 ns      also on the final netlist at both
                            (``22-grade-133-closure.rst``)                   grades (``23-release-2-1.rst``)
tap-range-2.2               the bench at 14 and 16 taps with both design     48 runs pass
                            files on the 2.2 RTL with the tie cell models
                            (``24-spare-cells.rst``)
stop-restart-2.2            the stop runs on the 2.2 RTL, seeds 3, 11, 21,   15 events a run, all pass; seed 21
                            at both grades (``24-spare-cells.rst``)          also on the final netlist at both
                                                                             grades (``26-release-2-2.rst``)
power-cases                 the power breakdown's clock domains on small     12 cases pass; a wrong expectation
                            generated sign-off folders at both grades        fails
                            (``make power-cases``)
spare-cases                 every spare check on the build's own layouts     15 cases as expected on spares-m3
                            and on bad variants cut from them (``make        and spares-m4
                            spare-cases``, ``24-spare-cells.rst``)
spare-delay                 delay of spare gates and wires, and of a wire    one level 0.79 ns at 380 um; 0.075
                            on a clock leaf (``make spare-delay``)           ns on a leaf at 150 um
register-slack-2.1, -2.2    setup slack of the likely ECO paths at 7.5 ns    core half of ``ahb_regs`` 1.07 and
                            (``make register-slack``)                        0.74 ns, ``clkctl`` 0.92 and 0.82 ns
hreset-before, hreset-eco   the hold and removal checks by stage on          removal +0.265 ns or more at every
                            closure-m7, before and after the ECO stage's     stage; hold +0.006 to +0.107 ns at
                            hold repair (``25-hold-margin.rst``)             sign-off
drc-extra-2.2               the kit's main and extra DRC rules on the        862 rules, 0 markers in 9 reports,
                            spares-m4 GDS (``26-release-2-2.rst``)           the well report included
reset-release               recovery and removal at every reset pin, both    893 pins pass, thinnest removal
                            modes, slow and fast (``10-reset-release.rst``)  +0.163 ns (shift, fast) at sign-off's
                                                                             RC corners (views-rc)
=========================== ================================================ ======================================

The ``eco-try`` rows are trials of the metal-only ECO of revision 0x02 on the
2.2 layout, and ``record-2.3-120`` and ``-133`` are every group but DRC of
``nueces_csc-eco`` and ``nueces_csc_133-eco`` with ``--record`` on its final
layout (28 passed each; ``28-revision-0x02.rst``). An "r" marks the router's
count on the changed nets of the ECO's scratch session; ``eco-try2`` failed
equivalence on one register. ``drc-extra-2.3`` is the kit's extra DRC rules
on the ECO's GDS. ``27-clock-tree-depth.rst`` traces the depth of the 2.2
trees on the release-2.1 and release-2.2 databases.
The ``long-`` rows are trials of the 1,024-bin part, ``nueces_csc_long``, at
8.333 ns (``30-long-part-trial.rst``): its worst class at global route, hold at
the fast corner, and an "s" marks the synthesized cells. long-13 is the
layout of its first full pass, signed off as ``long-13-signoff``: 28 checks
passed, the record failed for want of a row (``31-long-part-first-pass.rst``).
The ``main-3.0`` rows are the 512-bin part's builds on the 3.0 sources at
the 133 MHz grade, timed by ``signoff run --only timing``: the first missed
setup on delay cells strung on ``adc_rst_n``, the third stopped at placement
on the spare grid (``32-512-part-on-3-0.rst``). ``record-3.0-120`` and
``-133`` are every group but DRC with ``--record`` on ``main-3.0-4`` (27
passed each), and ``release-3.0-512`` signed off that layout at both grades
(SIGNOFF PASS, 30 passed each; the project's clock tree report failed on four
spare clusters' reset pins, ``33-release-3-0-512.rst``). Their stop runs are
``stop-restart-3.0``.
The ``main-3.0-5`` and ``-6`` rows are the 512-bin part's builds on the
mended 3.0 sources at the 133 MHz grade (ten groups with ``--record``, the
120 MHz setup beside them in the record): ``main-3.0-5`` failed the project's
clock tree report on two spare clusters' taps, ``main-3.0-6`` gives such a
cluster a leaf of its own. ``record-3.0b-120`` and ``-133`` are those ten
groups on ``main-3.0-6``. ``release-3.0b-512-first`` (61b3d22) signed it off
at both grades, and the project's floorplan check failed the spare reach of
the adc and hclk domains; ``main-3.0-7`` lays the spare grid from the flops'
centres and around a macro halo that holds a flop (slack and electrical only,
``se-3.0b-7``), and ``release-3.0b-512`` (75a0d66) signed it off at both
grades with every project report passing (``34-defects-of-3-0.rst``); the stop
runs are ``stop-restart-3.0b``. ``long-14`` is the long part on the mended
sources (slack and electrical after the fanout fix of the state RAM clock
pins) and ``long-14-signoff`` its full pass with ``--record``, which failed
only on the pending row of its record. The ``old-rtl-`` runs there are the bench of
the mended sources on the RTL of bb7079a and on mixes of old and new RTL, and
``rdc-3.0b`` the reset crossing check; they have no layout and no row.
``release-3.0c-512-first`` (086bb81) built the layout of the RTL with the
reset races mended and stopped at sign-off, which refuses to write the record
in a release run; ``record-3.0c-120`` and ``-133`` wrote the record on that
layout, and ``release-3.0c-512`` (f969369) rebuilt it byte for byte and signed
it off at both grades with every project report passing. ``long-15-signoff``
is the long part's full pass on the same RTL with ``--record``, SIGNOFF PASS
with the record written (``35-reset-races.rst``). ``rdc-3.0c`` is the reset
crossing check before and after those mends, ``bench-3.0c`` the bench of all
three configurations and ``stop-restart-3.0c`` the stop runs; they have no
layout and no row.
``release-3.0d-512`` (92a86d9) is the release run after the pair of MACs
was built from 14 taps. The 8-tap netlist is unchanged, so it rebuilt the
layout of ``release-3.0c-512`` byte for byte and signed it off at both grades
with the record compared. ``long-16-release`` is the long part's first
release run, on the layout of ``long-15-signoff``, with its record compared
(``36-replica-window-wait.rst``). ``replica-wait-3.0d`` is the new bench test
on the RTL before and after the change, ``tap-range-3.0d`` the bench at 13,
14 and 16 taps, ``bench-3.0d`` the bench of all three configurations and
``stop-14-3.0d`` the stop test at 14 taps; they have no layout and no row.
``release-2.3-first`` (50819bc) signed off both 2.2 configurations and failed
both ECO configurations on size, equiv, gate-level simulation and record for
want of the patched RTL's synthesis; ``release-2.3`` (7f07759) repeated it
with that synthesis in the sign-off target, SIGNOFF PASS for all four
configurations and every own check passing on both layouts
(``29-release-2-3.rst``). Their rows give the 133 MHz figures of both layouts,
which are equal; the stop runs at seeds 3, 11 and 21 of that run are
``stop-restart-2.3``.
