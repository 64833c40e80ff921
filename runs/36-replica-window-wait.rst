Replica window wait at every tap count: the pair of MACs from 14 taps
======================================================================

A 14-tap build held replica window accesses through runs of slots (design
review, X10). With one MAC a correlator reads its taps on the TAPS cycles
after each slot, and ``corr`` launches a window access only in a cycle that
no read follows. Slots start at least 14 cycles apart, so at 14 taps the
reads filled every cycle whenever slots came 14 apart: while the core worked
off the backlog of a stop withdrawn before its acknowledge, and most of the
time with adc_clk a few percent fast. An access then waited for the whole run,
and with adc_clk 6.9% fast a read after a withdrawn stop reached the 512-cycle
time-out. Commit 3611015 builds the pair of MACs from ``SLOT_MIN_CYCLES``
(14) taps instead of 15. One MAC's reads then leave a cycle of every slot
free, and a pair's reads leave at least 12 cycles a pair, so W is at most
TAPS at every tap count and slot spacing (specification, Waits against the
time-out). The channelizer is unchanged, and the built 8-tap correlator is
the same logic: both parts synthesize to netlists identical to those of
95b65e2.

Bench test
----------

``replica_wait`` (234a12b) issues back-to-back replica window reads of the
probe sets in use with adc_clk 69,000 ppm fast and ``fus_ready`` at 1, in
plain running and after four stops withdrawn 10 to 25 core cycles after their
request. Each read must end OKAY with the model's word within 5 + ceil((13 +
TAPS) x core period / hclk period) counted cycles, which is the wait states
less the first. The sign-off check of the design files takes at most twelve
bench runs, so the test runs inside the ppm run (``+replica_wait``) and on its
own as ``+test=replica_wait``. Runs ``replica-wait-3.0d`` and
``tap-range-3.0d`` (runs/reports/replica_wait_3_0d_excerpt.txt):

=================================== ============ ================================== =================================
RTL                                 taps         120 MHz                            133 MHz
=================================== ============ ================================== =================================
95b65e2 (one MAC up to 14 taps)     14           FAIL, 436 wait states, bound 19    FAIL, 86 wait states, bound 18
95b65e2                             8            pass, at most 14 of 17             pass, at most 13 of 16
3611015 (the pair from 14 taps)     8            pass, at most 14 of 17             pass, at most 13 of 16
3611015                             13           pass, at most 16 of 19             pass, at most 15 of 18
3611015                             14           pass, at most 17 of 20             pass, at most 16 of 19
3611015                             16           pass, at most 18 of 21             pass, at most 17 of 20
=================================== ============ ================================== =================================

The figures are the most wait states of seed 13 alone, with the allowance
(the bound and the first wait state) after "of". The ppm run with
``+replica_wait`` fails on 95b65e2 at 14 taps as well (99 and 212 wait
states), and ``make tap-range`` (13, 14 and 16 taps with both design files)
passes 72 of 72 runs on 92a86d9, with at most 17 wait states at 14 taps.

With the test, two changes of ``corr.sv`` made in copies of the tree fail:
``PAIRED = TAP_COUNT >= 15`` at 14 taps, with the message of the old RTL, and
``win_launch`` delayed to cycles with no read under way at 13 taps (400 wait
states against a bound of 18). The second change survives at 8 taps, where
it costs about one wait state and the mended RTL stays three under the
bound, so the test does not find a loss of one or two cycles.

``signoff run --only design,bench`` on 234a12b (``bench-3.0d``):
18 of 18 items at ``nueces_csc``, ``nueces_csc_133`` and
``nueces_csc_long``, 12 of 12 runs each.

Stop test at 14 taps
--------------------

Run record 35 lists stop test failures of a 14-tap build at seeds 5, 18 and
22 at 120 MHz and 16 at 133 MHz. With the pair from 14 taps the slots and
reads of such a build come at other times (``stop-14-3.0d``): seeds 5, 16,
18 and 22 pass at 120 MHz, and at 133 MHz seeds 5, 16 and 22 pass while 18
fails on a state word read after a withdrawn stop (``state_hi bin 499 reads
ff80019e00079711, model ff2003aa0017e0b4``). A copy of the bench that takes
those reads from bins that the port has shown passes it, which points to the
race in the bench that run record 35 describes. Seed 5 did not fail again,
and its earlier cause was not found. The stop test and its choice of bins
are unchanged.

512-bin part
------------

The run ``release-3.0d-512`` took a clean clone of commit 92a86d9 (beside the
locked files, so the lock was compared) with an empty build folder and an
empty HOME through ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_LONG=0
SIGNOFF_THREADS=4``. The netlist is the one of ``release-3.0c-512``, and the
layout was rebuilt byte for byte (final DEF sha256 9aece92d...). It ended
(runs/reports/release_3_0d_excerpt.txt):

.. code-block:: text

   SIGNOFF PASS nueces_csc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS nueces_csc_133: 30 passed; not applicable: frozen, rebuilt, levels, faults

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

Every figure equals ``release-3.0c-512``'s, and the record check passed
against the rows of ``record-3.0c-120`` and ``-133``. The bench check ran the
ppm run with ``replica_wait`` among its twelve runs. The survivors are those
of 3.0c, 11 of the whole draw and 96 and 98 of the control draw, and no test
was added for them. The clock tree, reset release and leaf gate reports pass
at each grade's clocks, and the final floorplan check, scan shift and
four-state reset pass. make exited 0 after 188 minutes beside the long part's
run.

Long part
---------

The run ``long-16-release`` took another clean clone of 92a86d9 through
``make signoff PART=long SIGNOFF_FLAGS=--release SIGNOFF_THREADS=4``, beside
``release-3.0d-512``. Its layout is that of ``long-15-signoff`` byte for byte
(final DEF sha256 88b7dd48...), and it is the long part's first run with its
record compared:

.. code-block:: text

   SIGNOFF PASS nueces_csc_long: 30 passed; not applicable: frozen, rebuilt, levels, faults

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
mutants                           29 of 30, 18 of 20
synthesized / logic cells         52,646 / 52,087
================================= =====================

The record check passed against the rows of ``long-15-signoff`` (17 of 17
items). On the same netlist the control draw now kills 18 of 20 mutants
against 17 in ``long-15-signoff``, so the bench with ``replica_wait`` kills
one more; which one was not looked up. The survivors are 11, 96 and 98, as
in the 512-bin part.
Under the release bars the kit's extra DRC rules are not run (a release of
over 10,000 cells), so this run checked the main rules only; ``long-15``
passed the extra rules on the same layout. signoff/pending stays empty.
The project's clock tree, reset release and leaf gate reports, the final
floorplan check, scan shift and four-state reset pass, and make exited 0
after 189 minutes (runs/reports/long_16_release_excerpt.txt).

The layout pictures in doc/images show these layouts, since neither changed
(the 512-bin part's from ``release-3.0c-512``, the long part's from
``long-15``).

Not run here
------------

The kit's extra DRC rules on the 512-bin layout, the stricter antenna deck and
``make spare-cases``. ``scripts/tap_range.sh --design design_long.json``
stops before it builds, because that design file gives its defines as a table
that the script does not read. The long part's bench at 14 taps was therefore
built outside the script, and only ``replica_wait`` and the ppm run were run
on it (at most 17 wait states of 20, both pass); the rest of its bench was not
run at other tap counts.
