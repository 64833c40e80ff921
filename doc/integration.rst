Nueces-CSC integration notes
============================

Nueces-CSC is one hard block, ``nueces_csc``, of 2295.84 x 1459.08 um on IHP
SG13G2. It holds its ten SRAMs, its own clock trees and reset synchronizers,
and a power grid that ends on TopMetal1. The chip places it, joins its supply
straps from TopMetal2, and drives its ports as the Nueces-CSC interface
specification describes. This note gives what the chip needs beyond that
specification: where the pins are, the clock and reset figures, test, and the
views.

Pins
----

Each group of pins faces its partner. The signal pins sit on Metal2 to Metal4,
the block routes on Metal1 to Metal5, and TopMetal2 is left to the chip.

====== ================================================ ========= ===================== ======
edge   ports                                            layers    span along edge (um)  pins
====== ================================================ ========= ===================== ======
west   ``adc_clk``, ``adc_rst_n``, ``adc_i``,           Metal3    y 316 to 1086         27
       ``adc_q``, ``adc_frame``
north  ``hclk``, ``hresetn``, ``ahb_*``, ``irq``        Metal2,   x 1401 to 1490        93
                                                        Metal4
east   ``core_clk``, ``core_rst_n``, ``core_stop_req``, Metal3    y 392 to 1084         40
       ``core_stop_ack``, ``fus_*``
south  ``scan_clk``, ``scan_en``, ``scan_in``,          Metal2,   x 1401 to 1490        19
       ``scan_out``, ``test_mode``                      Metal4
====== ================================================ ========= ===================== ======

The north and south pins each fill a gap of about 90 um in a macro row, so
they alternate between Metal2 and Metal4. Every input is timed with a
``sg13g2_buf_4`` driving it and every output with 15 fF on it.

Power
-----

The block has one supply. VDD and VSS are block pins on TopMetal1: 30 straps
each, 2.2 um wide, running north to south from y = 22.46 to 1436.62 um, at a
pitch of 75.6 um (the first VSS strap at x = 32.66 um, the first VDD strap at
x = 70.46 um). The LEF also lists three short TopMetal1 pieces of the same
nets near x = 710 um. The chip's grid must join every strap from TopMetal2.

The requirements allow a static IR drop of 3% of the supply on each rail, and
in a hierarchy that limit is shared between the levels. The block takes
0.13% of it (1.55 mV), measured by the sign-off IR check with ideal supplies
on every TopMetal1 pin shape, in the 2.0 release run ``release-2.0``. The
chip's own drop down to the TopMetal1 pins may therefore be up to 2.87%.

In the testbench's workload (sign-off's power check, typical corner, records
``record-2.2-120`` and ``record-2.2-133`` on the released layout) release 2.2
draws 39.22 mW at 120 MHz and 43.28 mW at 133 MHz, against a goal of at most
47.4 mW at each (2.1: 38.83 and 42.84 mW, 2.0: 38.55 mW, 1.1: 59.22 mW). By
clock domain, traced from each clock pin to its port (``scripts/power_breakdown.py``):

=================== ====== ================= ================= =============================
domain              flops  flops mW          tree mW           tree cells
                           120 / 133 MHz     120 / 133 MHz
=================== ====== ================= ================= =============================
core_clk, ungated   1,845  10.71 / 11.86     6.36 / 7.07       mux, 2 root gates, 447 buffers
core_clk, gated     4,982  7.78 / 8.62       2.52 / 2.79       643 leaf gates, 643 buffers
hclk                388    0.97 / 0.97       0.58 / 0.58       mux, 62 buffers
adc_clk             469    0.58 / 0.65       0.39 / 0.43       mux, 79 buffers
=================== ====== ================= ================= =============================

The gated flops see 0.145 of core_clk's edges on average. The 1,178 spare
cells draw 0.19 uW of leakage and nothing else. The rest is combinational
logic (7.41 / 8.19 mW), the RAMs (1.93 / 2.13 mW) and leakage (0.06 mW). The
2.0 figures by domain were the script's older rate-matched attribution, which
named gated core_clk flops hclk's at 120 MHz.

The rows of 2.2 carry 65,035 decap cells (9,880 ``sg13g2_decap_4`` and
55,155 ``sg13g2_decap_8``), 2.13 nF between VDD and VSS at the typical corner,
2.03 nF at slow and 2.22 nF at fast (``make decap-capacitance`` on build
``spares-m4``). 2.0 had 73,554 and 2.43 nF. The spare cells take 17,436 um2
of sites, and the ECO stage removed 972 decap cells to make room for hold
cells; the count of 2.1 was not taken.

Clocks
------

Each clock enters at its pin, passes a clock mux that selects scan_clk in test
mode, and then fans out through the block's own tree. core_clk passes the mux
``u_core_clk_mux`` and then two gate cells at the core's register centroid:
``u_core_root_gate``, which ``clkctl`` shuts during a stop, and
``u_core_free_gate``, which is always on and clocks the ungated sinks. adc_clk
and hclk have only their muxes (``u_adc_clk_mux``, ``u_hclk_mux``). scan_clk
reaches all three muxes.

Below the root gate, leaf clock gates (``sg13g2_slgcp_1``) clock most of the
core's flops, four to eight each, through one buffer under each gate (see
Power in the specification). The leaf gates' test enable is ``test_mode``, so
every gate is open in any test-mode cycle, and a scan capture, if the chip
adds one, exercises no gate enable. The tree above treats each gate as a sink, so the
gated flops have one stage more than the others, and the figures below
include it.

The insertion delay below is the latest arrival at any register or SRAM clock
pin, counted from the block's pin, and the skew is the spread of the sinks'
mean arrivals, macro clock pins included. The figures come from the project's
clock tree report on the 2.2 layout (build ``spares-m4``, rebuilt by
``release-2.2``), with the views' parasitics at sign-off's RC corners (see
Views). The trees do not depend on the grade.

========== ================== ========= ========= ========= ========== =========
clock      period             sinks     slow ns   typ ns    fast ns    skew ns
                                                                       (slow)
========== ================== ========= ========= ========= ========== =========
core_clk   8.333 / 7.5 ns     6841      2.663     1.683     1.120      0.453
adc_clk    31.25 / 28.125 ns  469       1.499     0.960     0.654      0.028
hclk       16.667 ns          388       1.045     0.660     0.439      0.028
scan_clk   40 ns              7698      2.529     1.604     1.077      0.453
========== ================== ========= ========= ========= ========== =========

The worst clock-path slew is 0.173 ns (slow), against the constraints' 0.5 ns.
The core_clk and scan_clk skew runs from the ``u_state_hi`` clock pin, which
the tree hook moved one level up so that it leads its read-data flops, to the
latest register; each SRAM clock pin's lead stays within the bound that keeps
the latest sink within 0.5 ns of it. The trees are deeper than 2.1's (core_clk
2.178 ns, scan_clk 2.374 ns at the slow corner), which the spare flops, sinks
while the trees were built, came with (specification, Spare cells and
metal-only ECOs, Cost). The spare flops' clock taps (the clock tree report
lists them by cluster) add up to 0.06 ns of skew on the gated tree when an ECO
uses the earliest one. On the 3.0 layout of ``nueces_csc`` (signed off as
``release-3.0c-512``, the same extraction) the slow corner gives core_clk
2.490 ns over 6,868 sinks, adc_clk 1.342 ns, hclk 1.049 ns and scan_clk
2.368 ns, with 0.429 ns of skew on core_clk and scan_clk, 0.481 ns with a
spare on the earliest gated tap.

The budgets are 3.0 ns for core_clk and 2.7 ns for the others. The four clocks
are asynchronous to each other, and the block times no path between them
except through its synchronizers. core_clk may be stopped only after
``core_stop_ack``, adc_clk may stop at any time, and hclk never stops.

Resets
------

``core_rst_n``, ``adc_rst_n`` and ``hresetn`` are asynchronous and active low.
Each asserts at once, with or without a clock, and is released through a
two-flop synchronizer in its own domain, so the chip may release it at any
time. Each must stay low for at least two periods of its own clock (Nueces-CSC
specification, Resets):

============== ========================= =============================================
reset          minimum low               releases in
============== ========================= =============================================
core_rst_n     16.7 ns (2 x core_clk)    core_clk, adc_clk for the heartbeat, and hclk
                                         for the core's out-of-reset flag; also holds
                                         the adc side
adc_rst_n      62.5 ns (2 x adc_clk)     adc_clk, and the gated core_clk for the FIFO
                                         read side
hresetn        33.3 ns (2 x hclk)        hclk, and core_clk for the core halves of the
                                         register handshakes
============== ========================= =============================================

No order is required between them. Two cases need care at power-up. CTRL.RUN
is cleared only while ``core_rst_n`` and ``hresetn`` are low together, because
its reset synchronizer takes the two pins joined and releases on hclk, so the
chip should hold both low at the same time once. After a core reset the adc
side stays in reset until adc_clk has shown sixteen regular edges, because the
clock-loss monitor starts with its hold asserted. In test mode the
synchronizers are bypassed and the pins drive the reset trees directly, so all
three must be held high while shifting.

Stop handshake
--------------

The chip's controller raises ``core_stop_req`` with core_clk running. The block
finishes the work in flight, shuts its root gate and raises ``core_stop_ack``,
after which core_clk may be stopped at any phase. To restart, the controller
runs core_clk first and then lowers ``core_stop_req``, and ``core_stop_ack``
falls once the core runs again. ``core_stop_req`` enters a two-flop
synchronizer. ``core_stop_ack`` comes from a core_clk flop and reaches its pin
within one core period after that flop is clocked, so the controller must read
it through a synchronizer of its own. ``fus_valid`` is low from before
``core_stop_ack`` rises until after it falls.

Test
----

Shift mode has ``test_mode`` and ``scan_en`` at 1, the functional clocks
replaced by scan_clk inside the block, and the tester's ports timed a quarter
period (10 ns) either side of scan_clk. ``test_mode`` and ``scan_en`` are 0 in
operation. Eight chains run from ``scan_in[k]`` to ``scan_out[k]``, each within
one clock domain, and none ends on a synchronizer's first stage:

======== ========= ====================
chain    domain    flops (release 2.2)
======== ========= ====================
0        core_clk  1137
1 to 5   core_clk  1138 each
6        adc_clk   469
7        hclk      388
======== ========= ====================

``make scan-shift`` traces the chains on the final netlist into
``build/scan/chains.txt`` and shifts a pattern through each. The spare flops
are on no chain and carry their scan enable and scan input tied low.

Spare cells
-----------

Release 2.2 carries 31 clusters of spare cells for metal-only ECOs, 1,178
cells in all, named ``spare_<domain>_<NN>_<kind>_<i>``. Each cluster holds four
scan flops with reset (``sg13g2_sdfrbpq_1``), four NAND2, four NOR2, four
inverters, two each of AOI21, OAI21, mux2, XOR2 and XNOR2, two ``sg13g2_buf_4``,
two unconnected antenna diodes and eight tie-low cells that hold every spare
input. 24 clusters serve core_clk (one of them at the ungated gate beside the
clock root), four adc_clk in and beside the west column, and three hclk in and
beside the bus region. No point of a domain's logic lies farther than 380 um
from a cluster of that domain, 150 um in the ``out_stream`` column (the
specification, Spare cells and metal-only ECOs, gives the derivation and the
grid). The 3.0 layout of ``nueces_csc`` places the clusters by the same rules
on its own netlist: 35 clusters, 1,330 cells, 25 of them for core_clk, seven
for adc_clk and three for hclk (signed off as ``release-3.0c-512``). The clock tree report of ``make signoff`` lists each
cluster with its centre, its taps and its resets.

A spare gate is used by moving its inputs from the cluster's tie nets to the
functional nets and connecting its output. A spare flop's reset pin is already
on a leaf of its domain's main reset; its clock pin moves from the tie net to the leaf
that ``spare_taps.txt`` of the build names for it, or to another tap that the
clock tree report lists for the cluster within 150 um. D, scan enable and scan
input stay as the change needs; an ECO flop stays off the chains. After the
change the ECO is checked as a release is: equivalence and rtl against the
patched RTL, the bench with the patched bench, timing with the taps' arrival,
the spare list and the ``[frozen]`` table with ``base_layers``, which holds
every cell of the base layers where 2.2 has it.

Revision bits
-------------

``ID`` bits 7:0 are the revision, 0x01 in release 2.2 and 0x02 in 2.3, and
come from a pair of tie cells a bit (``u_ahb_regs.u_revision.g_bit[i].u_high``
and ``.u_low``), side by side and locked. A metal-only revision moves a bit's
net from one cell of its pair to the other. In 0x02 bit 0 takes the tie-low
cell of bit 1, because a wire of a neighbouring net covers the pin of its own
(Revision 0x02 below). Software should read the revision from ``ID``
rather than assume it, since parts of one base layout may differ in it.

Port timing
-----------

The block was closed against these budgets, each counted from the mean clock
arrival at the block's registers except the ADC inputs, which count from the
adc_clk pin:

======================== ========= ============ ============
ports                    clock     input (ns)   output (ns)
======================== ========= ============ ============
``adc_i``, ``adc_q``,    adc_clk   3 to 15
``adc_frame``
``ahb_*`` inputs,        hclk      0 to 7.5
``hresetn``
``ahb_*`` outputs,       hclk                   0 to 6.7
``irq``
``fus_ready``            core_clk  0 to 3.7
``fus_*`` outputs        core_clk               0 to 4.2
other data ports         scan_clk  0 to 10      0 to 10
(shift)
======================== ========= ============ ============

Timing exceptions
-----------------

Every exception of the constraints is listed below, with the written reason
that stands beside it in the SDC. Unless a mode is named, the row belongs to
the functional mode. Each bound is a ``set_max_delay -ignore_clock_latency``
paired with a ``set_false_path -hold``, so the path keeps a length limit but no
hold check. The sign-off configuration names each crossing with its scheme,
and the handshake assertions in the RTL check that held data stays stable
while it is read.

One exception lies inside one clock: the trace RAMs' read data is timed over
two core cycles. Port B's clock-to-output at the slow corner (6.89 ns with the
derate) leaves no room for wire at 7.5 ns, so each trace wrapper
(``sram_trace``) loads its read-data register on the second edge after the
macro acts, and no port B read follows another by one cycle. ``func.sdc``
sets a multicycle of 2 for setup and 1 for hold from each trace macro's
``B_DOUT`` pins to its own read-data register, so hold stays checked at the
launching edge, where the data changes no sooner than 2.35 ns after the macro
clock at the fast corner. Three assertions in ``sram_trace`` back it in every
bench run: no read request and no port B enable follows another by one
cycle, and the read-data register loads exactly two edges after the macro
acts. Scratch wrappers that load on the first edge, or that hold the enable
two cycles, fail all twelve bench runs on them (run record 22, review C1). The chip
needs nothing for this path, which stays inside the block.

Every other exception runs between two clocks, or from or to a port that has
no clock. Each bound is one period of the clock named, read from the period
settings: 8.333 ns for core_clk at 120 MHz and 7.5 ns at 133 MHz, and
16.667 ns for hclk at both. Each reason rests on a synchronizer or a
handshake, so it holds at both grades.

=============================== =============================== ========= ===================== ===============================
from                            to                              bound     reason                backing
=============================== =============================== ========= ===================== ===============================
``u_trace_k.u_macro/B_DOUT``    ``u_trace_k.u_read_data``       two       read data loads two   ``sram_trace`` assertions,
                                                                core_clk  edges after the macro every bench run
                                                                periods   acts
``core_stop_req`` (both modes)  ``u_clkctl.u_sync`` stage 1     core_clk  raised at any time,   crossing, synchroniser
                                                                          two-flop synchronizer
any (core_clk flop, both        ``core_stop_ack``               core_clk  read through the      none needed
modes)                                                                    controller's own
                                                                          synchronizer
``scan_in``                     functional clocks               core_clk  chains idle with      scan inserted in the layout,
                                                                          ``scan_en`` low       held at ``scan_en`` 0
functional clocks               ``scan_out``                    core_clk  same                  same
``core_rst_n``, ``adc_rst_n``   reset synchronizer pins         core_clk  assertion only, the   crossing, reset
                                                                          synchronizer times
                                                                          the release
core_clk (synchronized core     ``u_adc_rst_sync``,             core_clk  same                  crossing, reset
reset, clock-loss hold)         ``u_adc_hb_rst_sync`` resets
hclk (``hresetn``)              ``u_bus_rst_core_sync`` resets  hclk      same                  crossing, reset
adc_clk write pointer           ``u_wr_gray_sync`` (core_clk)   core_clk  Gray code, one bit a  crossing, synchroniser
                                                                          step
core_clk read pointer           ``u_rd_gray_sync`` (adc_clk)    core_clk  Gray code, moves      crossing, synchroniser
                                                                          every core cycle
``u_adc_fifo.words`` (adc_clk)  core_clk                        core_clk  read two cycles after crossing, qualified
                                                                          the pointer shows it
adc_clk heartbeat               ``u_heartbeat_sync``            core_clk  keeps the six-cycle   crossing, synchroniser
                                (core_clk)                                loss count
hclk toggles and levels         core_clk synchronizers          core_clk  one change per        crossing, synchroniser
                                                                          handshake
hclk held configuration and     core_clk                        core_clk  held while the toggle crossing, qualified;
window request                                                            is pending            ``a_cfg_stable``,
                                                                                                ``a_win_stable``
core_clk toggles and levels     hclk synchronizers              hclk      one change per        crossing, synchroniser
                                                                          handshake
core_clk window answers and     hclk                            hclk      held until hclk       crossing, qualified;
status snapshots                                                          acknowledges          ``a_status_stable``
=============================== =============================== ========= ===================== ===============================

The mode settings and the constraints of the layout flow add these:

================================ ======================================== ================================================
setting                          where                                    reason
================================ ======================================== ================================================
``test_mode``, ``scan_en`` at 0  functional mode                          the clock muxes pass the functional clocks and
                                                                          every scan flop takes its functional input
``test_mode``, ``scan_en`` at 1  shift mode                               scan_clk drives all three roots, the reset
                                                                          synchronizers are bypassed, the chains shift
scan_clk logically exclusive     layout flow, which overlays both modes   the clocks meet only behind the muxes, which
with the functional clocks                                                pass one at a time
functional bounds removed from   layout flow                              there the pins carry scan_clk, and the bounds
the reset and scan pins                                                   would count the tester's delay against a core
                                                                          period
root gate test enables at 0      layout flow                              ``test_mode`` changes only between tests
================================ ======================================== ================================================

Views
-----

``make views`` writes the views from the final database into ``build/views``,
each mode at each corner in a session of its own, and
``python3 scripts/check_views.py build/views`` reads them back with OpenROAD
and fails on a bad one.

=================================== ===============================================================
file                                content
=================================== ===============================================================
``nueces_csc.gds``                  layout with the SRAMs merged in
``nueces_csc.lef``                  abstract with the pins above and the TopMetal1 supply pins;
                                    every layer that the block uses is blocked over its whole area
``nueces_csc_MODE_CORNER.lib``      timing model for ``func`` and ``shift`` at
                                    ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
``nueces_csc.v``                    flat netlist with the antenna diodes and without fill
``spef/CORNER.spef``                parasitics for each corner
``nueces_csc_MODE.sdc``             constraints of each mode as read on the final layout
=================================== ===============================================================

The SPEF files are at the RC corners that sign-off times. The kit's extraction
rules are nominal only, and sign-off takes maximum and minimum RC as the
nominal capacitance times 1.12 and 0.88. The views recipe therefore extracts
the final DEF once with the open extractor and the same rules, which gives the
same file as sign-off's own extraction (compared line by line on the release
layout, apart from the header), and writes it three times with the unit line
``*C_UNIT 1.12 PF``, ``1 PF`` and ``0.88 PF``. Resistance is nominal at every
corner, as at sign-off. The Liberty models of each corner are written from its
SPEF, and the project's clock tree and reset release reports read the same
files. The layout tool's own extraction gave 2.7% more wire capacitance on the
release layout (432.2 against 420.8 pF nominal), so it is not used for the
views.

The views listed here were made by the release run ``signoff-release`` (a
clean checkout of commit 3aa5edd, ``make signoff SIGNOFF_FLAGS=--release``,
which builds the views and reads them back). The read-back passed every
check: the LEF loads and its 179 signal pins lie on the edges above, VDD and
VSS each have 30 straps across the block on TopMetal1, every Liberty file
loads with the LEF's pins, the netlist links 56,917 instances with the ten
SRAMs against the kit's cells, and each SPEF annotates every loaded net. The
fast models' clock-to-output is at most 0.45 of the slow ones' (``fus_valid``
4.345 ns slow, 2.812 ns typical, 1.871 ns fast in the functional mode). Read
back with these views, the functional mode's worst setup slack is 0.41 ns at
the slow corner and its worst hold slack 0.07 ns at the fast corner.

Views of release 1.1
--------------------

Release 1.1 is the band-enable ECO on the 1.0 layout (run record 15). In commit b2874ae,
``make eco-views`` writes the same set of views from the ECO's final database into
``build/band_enable/views``, with the patched constraints, the same RC corners
and the same read-back. The pins, the outline and the supply straps are those
of 1.0. On the ECO layout of run ``eco-signoff-record`` the read-back passed
every check: 179 signal pins on their planned edges, 30 straps a supply on
TopMetal1, the netlist links 58,008 instances with the ten SRAMs, every loaded
net annotated at each corner, and the fast models' clock-to-output at most
0.44 of the slow ones' (``fus_valid`` 4.489 ns slow, 2.854 ns typical,
1.876 ns fast, functional mode). Read back with these views, the functional
mode's worst setup slack is 0.19 ns at the slow corner and its worst hold
slack 0.13 ns at the fast corner. A user of 1.0 views who takes 1.1 needs the
new Liberty and netlist. The LEF keeps its pins, shapes and outline; only the
antenna figures of the pins whose nets the ECO rerouted differ (compared line by
line with the 1.0 LEF of run ``views-rc``).

Views of release 2.0
--------------------

Release 2.0 is built from its sources with ``make views``, as 1.0 was. The
outline, the pins and the supply straps are those of 1.0 and 1.1. On the 2.0
layout (run ``release-2.0``) the read-back passed every check: the LEF's
signal pins on their planned edges, 30 straps a supply on TopMetal1, the
netlist links 57,591 instances with the ten SRAMs, every loaded net annotated
at each corner, and the fast models' clock-to-output at most 0.44 of the slow
ones' (``fus_valid`` 4.832 ns slow, 3.057 ns typical, 2.003 ns fast,
functional mode). Read back with these views, the functional mode's worst
setup slack is 0.38 ns at the slow corner and its worst hold slack 0.05 ns at
the fast corner. The netlist leaves out the decap cells with the fill, as
physical cells. A user of 1.1 views needs the new Liberty, netlist and SPEF;
the register map and the ports are those of 1.1.

Views of release 2.1 and its two grades
---------------------------------------

Release 2.1 is one layout, signed off at two sets of clocks: as
``nueces_csc`` at 120 MHz (core_clk 8.333 ns, adc_clk 31.25 ns) and as
``nueces_csc_133`` at 133 MHz (core_clk 7.5 ns, adc_clk 28.125 ns), with hclk
at 16.667 ns and scan_clk at 40 ns in both. The chip picks the grade's SDC and
Liberty and nothing else changes:

================== ===================== ==========================================================
grade              views folder          SDC and Liberty
================== ===================== ==========================================================
133 MHz            ``build/views``       ``nueces_csc_MODE.sdc``, ``nueces_csc_MODE_CORNER.lib``
                                         written at 7.5 / 28.125 ns (``make views``)
120 MHz            ``build/views_120``   the same names, written at 8.333 / 31.25 ns (``make
                                         views-120``)
================== ===================== ==========================================================

The GDS, LEF, netlist and SPEF are the same in both folders. A part run at
120 MHz may use the 133 MHz SDC and Liberty too, which are stricter.

On the 2.1 layout (build ``closure-m7``, rebuilt by ``release-2.1``) the
read-back of both folders passed every check: 179 signal pins on their planned
edges, 30 straps a supply on TopMetal1, the netlist links 61,258 instances
with the ten SRAMs, every loaded net annotated at each corner, and the fast
models' clock-to-output at most 0.44 of the slow ones' (``fus_valid`` 4.771 ns
slow, 3.036 ns typical, 1.991 ns fast, functional mode). Read back with these
views, the functional mode's worst setup slack at the slow corner is 0.27 ns
at 7.5 ns and 1.08 ns at 8.333 ns, and its worst hold slack 0.01 ns at the
fast corner. A user of 2.0 views needs the new Liberty, netlist and SPEF;
the LEF keeps the pins and the outline of 2.0.

In the testbench's workload (sign-off's power check, typical corner) release
2.1 draws 38.83 mW at 120 MHz and 42.84 mW at 133 MHz, against the goal of at
most 47.4 mW at each grade (run ``release-2.1``).

Latency
~~~~~~~

Against release 2.0, the channelizer's and the correlator's new multiplier
registers write each band's trace words two core cycles later, and a fusion
loop reads its state and emits its fused word one cycle later after its trace
read. A fused word therefore leaves three core cycles later after the samples
that it comes from, at both grades. A trace window read answers one core cycle
later, inside the AHB wait states. The register map, the throughput of 15.00
core cycles a bin and the ports' handshakes are unchanged.

Views of release 2.2
--------------------

Release 2.2 keeps the two grades of 2.1 and their folders (``build/views`` at
133 MHz, ``build/views_120`` at 120 MHz), with the same pins, outline and
supply straps. On the 2.2 layout (build ``spares-m4``, rebuilt by
``release-2.2``) the read-back of both folders passed every check: 179 signal
pins on their planned edges, 30 straps a supply on TopMetal1, the netlist
links 62,567 instances with the ten SRAMs (the spare cells among them), every
loaded net annotated at each corner, and the fast models' clock-to-output at
most 0.45 of the slow ones'. Read back with these views, the functional
mode's worst setup slack at the slow corner is 0.16 ns at 7.5 ns and 0.97 ns
at 8.333 ns, and its worst hold slack 0.10 ns at the fast corner.

The clock trees are deeper than in 2.1 (core_clk insertion 2.663 ns at the
slow corner against 2.178 ns), so the clock-to-output delays grew: ``fus_valid``
5.648 ns slow, 3.594 ns typical, 2.380 ns fast, against 4.771, 3.036 and
1.991 ns in 2.1. The output budget of the ports (``fus_*`` by 4.2 ns after the
mean clock arrival) is met, as sign-off's timing check shows. A user of 2.1
views needs the new Liberty, netlist and SPEF; the LEF keeps the pins and the
outline.

Revision 0x02 (release 2.3)
---------------------------

Revision 0x02 is a metal-only change of the 2.2 layout: the same base masks
carry both revisions, and a part tells its revision by ``ID`` bits 7:0 (0x01
or 0x02). It bounds a COMMAND write's wait behind a pending configuration
transfer at 512 hclk cycles (ERROR, the command not carried out), and sets
IRQ_STATUS bit 3, CORE_TIMEOUT, when a window access or such a COMMAND write
ends by the time-out (interface, Waits on the core). IRQ_ENABLE bit 3 enables
it onto ``irq``. Pins, outline, supply straps and timing budgets are those of
2.2.

The masks that change are Metal1, Via1, Metal2, Via2, Metal3, Via3 and
Metal4. Every base layer (Activ, GatPoly, Cont, NWell, pSD and the rest) and
Via4, Metal5, TopVia1 and TopMetal1 are identical to 2.2, layer by layer
(``make eco-compare``; TopVia2 and TopMetal2 hold no shapes in either). The
change joins 18 spare gates and 2 spare flops of three clusters and changes
the pins of 53 nets. What is left free in the three clusters:

=============== =============================================== ==================================================
cluster         used by 0x02                                    free
=============== =============================================== ==================================================
spare_hclk_01   flops 0 and 1, NAND2 0 to 3, NOR2 0, MUX2 0     flops 2 and 3, NOR2 1 to 3, 4 inverters, 2 AOI21,
                                                                2 OAI21, MUX2 1, 2 XOR2, 2 XNOR2, 2 buf_4
spare_core_22   NAND2 2, NOR2 0, AOI21 0 and 1, OAI21 0         4 flops, NAND2 0, 1 and 3, NOR2 1 to 3,
                                                                4 inverters, OAI21 1, 2 MUX2, 2 XOR2, 2 XNOR2,
                                                                2 buf_4
spare_core_15   NAND2 2 and 3, NOR2 0, AOI21 0 and 1,           4 flops, NAND2 0 and 1, NOR2 1 to 3, inverters 2
                inverters 0 and 1                               and 3, 2 OAI21, 2 MUX2, 2 XOR2, 2 XNOR2, 2 buf_4
=============== =============================================== ==================================================

The other 28 clusters are untouched, and every cluster keeps its diodes and
tie cells. The next hclk flops for a later revision are the two left in
``spare_hclk_01`` and the eight of ``spare_hclk_00`` and ``spare_hclk_02``.

The two used flops (CORE_TIMEOUT and IRQ_ENABLE bit 3) are not on a scan
chain, since their scan pins stay tied, so the chains keep their lengths. Scan
test loses their state and, because ``irq`` now depends on them, the
observability of the stuck-at-1 faults of the 2.2 interrupt logic of bits 0
to 2 at the ``irq`` flop. Functional test reaches them through IRQ_STATUS,
IRQ_ENABLE and ``irq``.

What the bus side still does not see: a core_clk lost with no access in
progress goes unseen until the next window access or waiting COMMAND write
times out. A core reset during a stop, with core_clk stopped, reopens the
windows and APPLY on the bus side although the core stays in reset until
core_clk runs, so accesses in that time end by the time-out and set
CORE_TIMEOUT. Software that resets the core during a stop should wait for
STATUS.CORE_READY first.

The views of revision 0x02 are written for each grade, ``build/rev02/views``
at 133 MHz and ``build/rev02/views_120`` at 120 MHz, from the patched copy's
constraints, which equal those of 2.2. The LEF keeps the pins and the outline
of 2.2, and the Liberty, netlist and SPEF are those of the ECO layout.

The 3.0 sources
---------------

Release 3.0 builds both parts from the same sources. ``nueces_csc`` keeps the
2.2 die, pins, grid, spare cells and both grades, and differs from 2.3 at the
ports only by revision 0x03 (ID 0x4E430103, BIN_COUNT, and the windows kept
closed after a core reset until the core runs; interface, Waits on the core).
Its layout on the 3.0 sources is a new base, not a revision of 2.2's masks, so
the spare cells and the used cells of revision 0x02 are laid afresh (32
clusters) and the revision ties read 0x03.

The long-fiber part
-------------------

``nueces_csc_long`` is a second hard block built from the same sources with
1,024 bins. It has the same ports, widths, clocks, modes and port budgets as
``nueces_csc``, at 120 MHz only, on a die of 3,090.72 x 1,602.72 um. The pins
stand on the same edges: ADC west, the fused stream and core_clk east, AHB-Lite
north in a 90 um gap of the macro row, scan south. It holds twelve SRAMs: the
four replica RAMs of 2.x, four 1024x32 trace RAMs and two state RAMs of two
512x64 banks each. The power grid follows the 2.x scheme (Metal1 rails,
TopMetal1 straps as block pins, Metal5 straps over every SRAM, TopMetal2 left
to the chip). Software tells it apart by ID 0x4E430203 and BIN_COUNT 1,024,
and its trace and state windows move (interface, RAM windows). A pulse is
1,024 words and a frame 4,096 samples.

Its views carry its own name (``nueces_csc_long.gds``, ``.lef``,
``nueces_csc_long_MODE_CORNER.lib``, ``.v``, ``spef/CORNER.spef``,
``nueces_csc_long_MODE.sdc``), written by ``make PART=long views`` into
``build/long/views``. The part is at its first full pass and is not signed
off (run record 31), so its views are for floorplanning the
chip, not for its sign-off.
