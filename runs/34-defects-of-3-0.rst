Defects of the 3.0 sources, mended and laid out again
=====================================================

Verification of the 3.0 sources at bb7079a (revision 0x03, both parts) found
seven defects in the RTL (design review, X1 to X7). This record gives the runs
that showed them, the checks added for them, what failed on the way and the
layouts of the mended RTL. The mends themselves are in the commit messages;
the documents state the design as it now is.

Checks on the older RTL
-----------------------

The bench of the mended sources (commit cd7045f) was run against ``rtl/`` of
bb7079a and against four mixes of old and new RTL, since the bench only
reaches most of its new checks once the fusion arithmetic matches the model
(runs/reports/defects_3_0_old_rtl_excerpt.txt):

=================== ========================================== ===================================================
run                 RTL                                        bench
=================== ========================================== ===================================================
old-rtl-bench-120   bb7079a                                    0 of 12 runs pass, each at its first scoreboard word
old-rtl-bench-133   bb7079a, 133 MHz clocks                    0 of 12, the same way
old-rtl-mix-a       bb7079a with the mended ``fuse.sv``        15 of 18 items: sweep "CTRL reads 00000000 after a
                                                               core reset and a bus reset that fell 0.1 ns after
                                                               the first rose" (X1); stop seed 3 "STATUS.ADC_HOLD
                                                               rose; IRQ_STATUS.ADC_LOSS set" after a restart (X5);
                                                               stop seed 11 a word after a restart (X5)
old-rtl-mix-b       mix a with ALPHA taken live in stage 6     14 of 18: the three of mix a, and apply "bin 431
                                                               reads ... which no single LOOP_GAIN value gives" (X2)
old-rtl-mix-c       mended RTL with the heartbeat on adc_rst_n 17 of 18: sweep "adc reset of 2.26 adc_clk periods
                                                               released 3 rises before a frame marker: the marker
                                                               did not start the segment; STATUS.ADC_HOLD rose"
                                                               (X4)
old-rtl-mix-d       mended RTL with the (0, 0) seed held off   0 of 12, each at the scoreboard (X3)
mended-bench-120    cd7045f                                    18 of 18
mended-bench-133    cd7045f, 133 MHz clocks                    18 of 18
=================== ========================================== ===================================================

The bands test's own check for a lit bin at (0, 0) was not seen to fail: on
both the old arithmetic and mix d the scoreboard stops the run first, so X3
is caught by the model comparison and the faint-return case, not by that
check's message.

The reset crossing check (``make reset-crossings``) on the netlist synthesized
from bb7079a, with the declarations of the two synchronizer modules that it
lacks taken out of the configuration, fails: 679 unwaived paths in 23 groups,
all at the bus boundary, 11 groups of the core reset into hclk registers (the
phase, HREADYOUT, HRESP, IRQ_STATUS, the held address and data, the wait count
and the window read data) and 12 of the bus reset into the core side of the
register file (``cfg_out``, ``band_enable_out``, ``win_wdata``, ``cfg_load_q``
and the window request), and 3 waivers that name registers of the mended RTL
are stale. On the mended RTL it passes: 0 unwaived, 1,562 paths open in 58
groups (the RAM write side and the FIFO read side into the channelizer, listed
and not mended), run ``rdc-3.0b`` on the synthesis of the RTL of ced3f26. Both parts run
it in CI.

What failed on the way
----------------------

* The 133 MHz sweep run failed on the first mended RTL when the last core and
  bus reset pair fell 0.3 us before a marker: a core reset holds the adc side
  until adc_clk has proved itself again, and a marker in that time is lost
  where the model kept it. The pairs now fall in mid-frame (bench, a63f00d).
* A request that a core reset met was served only after CORE_READY had risen,
  so the window was not yet free when software saw the core back. The
  out-of-reset flag now waits for such a request to be served and for three
  idle cycles (f10d57c; design review W3).
* Stop run seed 21 at 133 MHz failed with the first monitor mend, which held
  the edge-free count at zero while the root gate was shut: a core reset during
  a stop raised a hold that could not be released before the restart. The
  monitor now counts and judges edges through the stop and only keeps the hold
  from rising while the gate is shut (f10d57c).
* Reading the mended register file found that CLEAR_BUSY could fall while the
  core was down, before the sweep of a STATE_CLEAR pending across the reset had
  ended (design review W4). The flag now falls only on a snapshot taken while
  the core is up (ced3f26). No bench check covers it.
* The first build on the mended RTL, ``main-3.0-5``, failed the project's
  clock tree report on two spare clusters' taps: the tree builder had hung
  the flops of ``spare_core_00`` and ``spare_hclk_01`` on leaves whose pins lie
  beyond the 150 um reach. The tree hook now chooses the 512-bin part's taps as
  the long part's are, and gives such a cluster a leaf of its own (3f90c6e;
  W6). Its reset pins, which ``release-3.0-512`` had failed on (W5), were on
  leaves of their domain's reset in every cluster: spare resets are joined again
  after each repair (f4c5c38, d1e14eb).

512-bin part
------------

``main-3.0-6`` is the layout of the mended RTL with the tap hook: two new
leaves (``tap_spare_core_00_core_gated``, ``tap_spare_hclk_01_hclk``), each
within 15 um of its cluster. The project's clock tree report on its extracted
views at 120 MHz passed: core_clk insertion 2.404 ns and skew 0.462 ns,
scan_clk 2.582 ns (limit 2.7), every SRAM lead within its bound, 33 of 33
clusters with taps and resets. ``record-3.0b-120`` and ``-133`` ran ten
groups with ``--record`` on it (10 passed each) and renewed runs/signoff.csv:

================================= ===================== =====================
figure                            120 MHz               133 MHz
================================= ===================== =====================
setup, slow corner                +1.119 ns             +0.311 ns
hold, every corner and mode       +0.112 ns             +0.112 ns
power in the workload             38.98 mW              43.02 mW
synthesized cells                 51,999                the same
wire length                       3.653 m               the same layout
================================= ===================== =====================

First release run
~~~~~~~~~~~~~~~~~

``release-3.0b-512-first`` took a clean clone of commit 61b3d22 (beside the
locked files, so the lock was compared) with an empty build folder and an
empty HOME through ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_LONG=0``.
It rebuilt ``main-3.0-6`` byte for byte (final DEF sha256 89e42364...) and
gave SIGNOFF PASS for ``nueces_csc`` and ``nueces_csc_133`` (30 passed each;
setup +1.119 / +0.311 ns, hold +0.112 ns, IR 0.128 / 0.143%, mutants 28 of
30 and 17 of 20), with the clock tree, reset release, leaf gate, scan shift
and four-state reports passing, but the target failed on the floorplan check
of the final layout:

.. code-block:: text

   FAIL spare reach, adc domain: worst site (657.7, 890.2) um at 667.1 um from its nearest cluster (reach 380), 4 clusters, 5759 sites every 5 um
   FAIL spare reach, hclk domain: worst site (1857.7, 916.6) um at 381.5 um from its nearest cluster (reach 380), 4 clusters, 8541 sites every 5 um
   check_floorplan final: 2 failed

The placed layout fails the same way, so CI's floorplan check would have
failed too. The adc site is the adc reset synchronizer's second stage: when
the spare grid was laid after global placement it stood at (656.6, 784.8),
inside the halo of ``u_replica_0`` (423.7 to 740.5 by 689.5 to 888.3 um), where
the grid counts no rows, and legalization then moved it out north to
(647.5, 894.0). The hclk site lies 20 um beyond a flop of the bus side's phase
logic: the grid took the flops' lower left corners and the check takes their
centres, 7.7 um apart for a scan flop, which left the corner of the margin 1.5
um beyond reach. The grid now takes the centres and, for a flop inside a
blockage, the rows around that blockage (75a0d66). On the long part's geometry
it lays the same clusters as before. ``main-3.0-7`` is the 512-bin part with
it: four adc clusters at new places and the hclk clusters moved by up to 15
um; the floorplan check passes at placement and on the final layout (adc
366.8 um, hclk 367.8 um of 380), and sign-off's slack at its extraction gives
+1.182 / +0.374 ns setup and +0.091 ns hold (``se-3.0b-7``), within 2% of the
period of the records above, which stay.

Release run
~~~~~~~~~~~

The run ``release-3.0b-512`` took a clean clone of commit 75a0d66 (beside the
locked files) with an empty build folder and an empty HOME through ``make
signoff SIGNOFF_FLAGS=--release SIGNOFF_LONG=0``. It rebuilt ``main-3.0-7``
byte for byte (final DEF sha256 db3eb829...) and ended:

.. code-block:: text

   SIGNOFF PASS nueces_csc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nueces_csc_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock trees PASS, reset release PASS, clock gates PASS   (each grade); check_floorplan final: all passed; SCAN PASS; XPROP PASS; make exit 0

================================= ===================== =====================
figure                            120 MHz               133 MHz
================================= ===================== =====================
setup, slow corner                +1.182 ns             +0.374 ns
hold, every corner and mode       +0.091 ns             +0.091 ns
power in the workload             38.86 mW              42.89 mW
static IR drop                    0.125%                0.139%
core_clk / scan_clk insertion     2.129 / 2.302 ns      the same layout
skew, core_clk and scan_clk       0.427 ns              the same layout
coverage, lines                   99.50%                99.66%
mutants                           29 of 30, 17 of 20    29 of 30, 17 of 20
logic cells                       51,511                the same
================================= ===================== =====================

The record check compared these figures with the rows of ``record-3.0b-120``
and ``-133`` and passed (17 of 17). In the first release run mutant 24, the
clear of the core side's window waiting flag held, survived; the windows test
now drops a state read behind a STATE_CLEAR sweep with a bus reset and must
have the next window access served (08a1de3, which fails on that mutant with
"replica read straight after a bus reset behind STATE_CLEAR answered ERROR
after 514 wait states"), and 24 is caught here. The survivors are 11 (a replica
wrapper's ``read_done_q`` without its synchronous reset: it follows ``ren_q``,
which the same reset clears, and every core reset holds the synchronizer low
for at least two core edges, so the stale read data that it loads is
overwritten before any qualified use; read from the RTL, not proved) and 93,
97 and 99 of the control draw (99 holds that enable at 1); 6 was set aside.


Commit aaf054e, between the two release runs, changed the clock tree hook for
the long part (a state RAM clock pin climbs only onto a net with a free load);
the 512-bin part rebuilt at that commit gave ``main-3.0-6``'s final DEF again,
since no move there met a full net.

Long part
---------

The long part was built from the mended RTL (``long-14``). Its first build
failed sign-off's electrical check: both banks of ``u_state_hi`` had climbed
one tree level onto the same net, which then drove nine loads, over the kit's
fanout limit of 8. The tree hook now moves a state RAM clock pin up only onto
a net with a free load (aaf054e), so ``u_state_hi.u_macro_upper`` stays on its
leaf; a check of slack and electrical then passed (setup +0.364 ns, hold
+0.102 ns). The grid change of 75a0d66 lays the same spare clusters on the
long part's geometry, and its placed DEF rebuilt at that commit is the same
file (sha256 2752eb08...).

``long-14-signoff`` ran ``make signoff PART=long SIGNOFF_FLAGS=--record`` on
that layout (commit aaf054e, whose bench lacks the window check of 08a1de3;
that check passes on the long part's RTL, 18 of 18 bench items):

.. code-block:: text

   SIGNOFF FAIL nueces_csc_long (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   fail pending/*: nothing fails under the pending row nueces_csc_long:record: remove the row
   clock trees PASS, reset release PASS, clock gates PASS, check_floorplan final: all passed, SCAN PASS, XPROP PASS

Every other check passed, DRC with the kit's extra rules among them: setup
+0.364 ns, hold +0.102 ns, 40.31 mW, IR 0.169%, coverage 99.50%, mutants 28 of
30 and 17 of 20, 52,618 synthesized cells. The run wrote the part's first
record to runs/signoff.csv, which made its own pending row stale; the row is
gone, and so is the clock tree row, since the project's clock tree report on
this layout passes (core_clk 2.378 ns, scan_clk 2.516 ns, skew 0.465 ns, 37 of
37 spare clusters). A full run to show SIGNOFF PASS for the long part was not
made here.


Stop runs
---------

The runs ``stop-restart-3.0b`` ran seeds 3, 11 and 21 on the RTL at both grades
from the bench builds of ``bench-3.0b-120`` and ``-133`` (the RTL and bench of
ced3f26), and seed 21 on the final netlist from all ones and from a random
start at both grades, from the gate-level builds of ``release-3.0b-512`` (and
before that of ``release-3.0b-512-first``, which passed as well);
seeds 3 and 11 ran on the final netlist inside that run's gate-level check
(24 of 24 at each grade). Every run passes with 17 events
(runs/reports/stop_restart_3_0b_excerpt.txt). The stop runs count the two
markers from the fall of ``core_stop_req`` and let only a marker within
``RESTART_GRACE`` = 3 adc_clk periods of it be lost; the twelve restarts of the
stop test, released 0 to 40 adc_clk periods before a marker with core_clk
stopped at either level, raise no hold and no ADC_LOSS.

The specification derives the loss as 2.6 adc_clk periods at either grade, and
up to 3.9 where the synchronizers resolve late; the bench's zero-delay
synchronizers never resolve late, so the allowance of 3 is not tested against
that case.


Not run here
------------

The kit's extra DRC rules, the tap range at 14 and 16 taps, the stricter
antenna deck and ``make spare-cases`` on these layouts.
