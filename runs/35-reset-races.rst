Reset races of the RAM write side and the FIFO read side, mended and laid out again
===================================================================================

Work on the bus-boundary defects of 3.0 (run record 34) found two more places
where a reset reached registers that sample it without taking that reset
(design review, X8 and X9). Until now the reset crossing configuration listed
them as open. This record gives the check before and after the mends, the
benches, the layouts of the mended RTL (commits 579f3f8 and 086bb81) and what
failed on the way. The mends are described in the commit messages; the
specification (Memories, Resets) states the design as it now is.

Reset crossing check
--------------------

With the two open entries taken out of the configuration, the check fails on
the netlist synthesized from b6aa2a7 and passes on the mended RTL (run
``rdc-3.0c``, runs/reports/reset_crossings_3_0c_excerpt.txt):

=========================================== ============================================== =======
netlist                                     configuration                                  result
=========================================== ============================================== =======
b6aa2a7, 512 bins                           b6aa2a7 without its two open entries           FAIL: 1,562 unwaived paths in 58 groups
b6aa2a7, 512 bins                           086bb81 (less the new synchronizer module)     FAIL: 1,883 unwaived paths in 62 groups, 3 stale waivers
086bb81, 512 bins                           086bb81                                        PASS: 0 unwaived, 15,621 waived
086bb81, long part                          086bb81 (``make reset-crossings PART=long``)   PASS: 0 unwaived, 15,914 waived
086bb81, 512 bins with TAPS = 16            086bb81 (a copy of the tree, run by hand)      PASS: 0 unwaived, 24,309 waived
=========================================== ============================================== =======

On the old netlist the groups are the write enables and the gated address and
data registers of every RAM wrapper (core reset), and 28 channelizer registers
that take the FIFO level, the head word or ``fifo_live_q`` (adc reset). On the
first pass over the mended RTL the check still failed in four groups: the
write pointer's synchronizer had become a new module that the configuration
did not yet declare, and the read pointer takes its pop from flops of
``clkctl`` and the register file's core half as well as the channelizer. Both
are in the configuration with their reasons. The 16-tap netlist has the paired
MACs and their read set register, which the 8-tap netlist does not build.

Bench
-----

``signoff run --only design,bench`` on the mended RTL (``bench-3.0c``): 18 of
18 items at ``nueces_csc``, ``nueces_csc_133`` and ``nueces_csc_long``. The
four-state reset check of the RTL (``make xprop``) passes. Zero-delay
simulation cannot show either race, so no bench check was added; the reset
crossing check is the one that fails on the old RTL.

512-bin part
------------

``release-3.0c-512-first`` took a clean clone of 086bb81 with an empty build
folder and an empty HOME through ``make signoff SIGNOFF_FLAGS="--release
--record" SIGNOFF_LONG=0``. The layout was built (placement after repair
+0.137 ns against +0.138 ns on the old RTL, the routed ECO stage at 0.00 ns
worst setup, hold +0.12 ns), and both sign-off runs stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``record-3.0c-120`` and ``-133`` then ran ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_LONG=0`` on that layout (final DEF sha256
9aece92d...): SIGNOFF PASS for both, 29 passed each with the record written,
and the clock tree, reset release and leaf gate reports passing at each
grade. Their rows are in runs/signoff.csv (f969369).

The run ``release-3.0c-512`` took a clean clone of commit f969369 (beside the
locked files, so the lock was compared) with an empty build folder and an
empty HOME through ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_LONG=0``.
It rebuilt the layout of the record runs byte for byte (final DEF sha256
9aece92d...) and ended (runs/reports/release_3_0c_excerpt.txt):

.. code-block:: text

   SIGNOFF PASS nueces_csc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nueces_csc_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock trees PASS, reset release PASS, clock gates PASS   (each grade); check_floorplan final: all passed; SCAN PASS; XPROP PASS; make exit 0

================================= ===================== =====================
figure                            120 MHz               133 MHz
================================= ===================== =====================
setup, slow corner                +1.129 ns             +0.321 ns
hold, every corner and mode       +0.096 ns             +0.096 ns
power in the workload             38.93 mW              42.97 mW
static IR drop                    0.118%                0.131%
core_clk / scan_clk insertion     2.490 / 2.368 ns      the same layout
skew, core_clk                    0.429 ns              the same layout
spare clusters with taps, resets  35 of 35              the same layout
coverage, lines                   99.50%                99.67%
mutants                           29 of 30, 18 of 20    29 of 30, 18 of 20
synthesized / logic cells         52,268 / 51,774       the same
================================= ===================== =====================

Against ``release-3.0b-512`` setup is 0.053 ns lower at both grades, hold
0.005 ns higher and power 0.07 to 0.08 mW higher, with 263 more logic cells for the
synchronous clears; 366 fewer endpoints are timed, since the flops that lost
their asynchronous reset have no recovery check. The spare grid lays 35
clusters where it laid 33. The record check compared the figures with the
rows of ``record-3.0c-120`` and ``-133`` and passed. The mutant draw is taken
from the netlist and changed with it: the survivors are 11 of the whole draw
(as before) and 96 (fusion's busy flag without the pending trace window read)
and 98 (a replica wrapper's ``read_done_q`` held at 1) of the control draw.
No test was added for them here. The whole run took 144 minutes beside the
long part's run and a CI rehearsal.

Long part
---------

The long part was laid out again from the mended RTL in its own build
(``long-15``, same scripts as ``long-14``) and ``long-15-signoff`` ran ``make
signoff PART=long SIGNOFF_FLAGS=--record`` on it (commit 086bb81):

.. code-block:: text

   SIGNOFF PASS nueces_csc_long: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   clock trees PASS, reset release PASS, clock gates PASS, check_floorplan final: all passed, SCAN PASS, XPROP PASS; make exit 0

================================= =====================
figure                            120 MHz
================================= =====================
setup, slow corner                +0.230 ns
hold, every corner and mode       +0.088 ns
power in the workload             40.33 mW
static IR drop                    0.119%
core_clk / scan_clk insertion     2.439 / 2.624 ns
skew, core_clk                    0.332 ns
spare clusters with taps, resets  37 of 37
coverage, lines                   99.51%
mutants                           29 of 30, 17 of 20
synthesized / logic cells         52,646 / 52,087
================================= =====================

The run wrote the part's record rows (7479875), so its record check is not
applicable in this run and was not compared. DRC with the kit's extra rules
passed among the 29 checks. Setup is 0.134 ns below ``long-14``'s +0.364 ns,
less than 2% of the period, and scan_clk's insertion is 0.076 ns below its
limit of 2.7 ns. The whole run took 198 minutes beside the 512-bin
part's runs. No run of the long part with the record compared was made.

Stop runs
---------

The runs ``stop-restart-3.0c`` ran seed 21 of the stop test on the RTL at
both grades from the bench builds of ``bench-3.0c`` (seeds 3 and 11 are in
the bench itself), and seed 21 on the final netlist from all ones and from a
random start at both grades, from the gate-level builds of
``record-3.0c-120`` and ``-133``, whose final DEF the release run rebuilt.
Every run passes with 17 events (runs/reports/stop_restart_3_0c_excerpt.txt).

Not run here
------------

The kit's extra DRC rules on the 512-bin layout, the stricter antenna deck and
``make spare-cases``. The bench was not run at other tap counts on the mended
RTL, apart from the stop runs of the 14-tap build below.

Stop test at 14 taps
~~~~~~~~~~~~~~~~~~~~

Measuring the stop acknowledge at other tap counts (specification, core_clk
stop) found failures of the stop test in a 14-tap build, on the RTL of
b6aa2a7 and of the mended sources alike, while the 8-tap build passes every
seed tried. Seeds 1 to 30 at 120 MHz fail at 5, 18 and 22, and seed 16 fails
at 133 MHz. Seeds 16, 18 and 22 fail on a state word that the bench reads in
two halves while fusion writes that bin between them: the bench picks bins at
least 64 ahead of the port, and fusion runs up to 10 bins ahead of the port
and fuses two bins a slot while it catches up, about 60 bins over the reads
after a withdrawn stop. Drawing the bins from those that the port has shown
makes these seeds pass in a copy of the bench. Seed 5 fails on bin 0 of a
pulse after a core reset during a stop; its cause is not found. These are
listed open, and the bench is unchanged here.
