Bench at 12 and 16 taps (tap-range)
===================================

The correlator length is the ``TAPS`` localparam of the package, which the
specification allows from 8 to 16. The build uses 8, so the landing checks never
simulate the single MAC at other lengths, the paired MAC that is built from 15
taps, or the pair phase that follows the offset's parity (row L9 of the design
review). We ran the testbench at 12 and 16 taps on the RTL, outside CI and
without layout.

How it was run
--------------

``scripts/tap_range.sh TAPS [BUILD_DIR]`` copies ``rtl/``, ``tb/``, ``model/``
and ``design.json`` into ``BUILD_DIR/tapsTAPS``, sets ``TAPS`` in the copied
package and checks that exactly that line changed. It then builds the bench of
``design.json`` with Verilator 5.046 the way the sign-off bench check does
(``--binary --timing``, ``-DFUNCTIONAL``, unique X values, the kit's functional
SRAM models and the two cell models in ``tb/cells``) and runs every plusargs
line from the copy's root with ``+period_ns=8.333`` added last, four runs at a
time and 600 s at most each. A run passes on exit 0 with ``BENCH PASS`` as the
bench's last line and no ``BENCH FAIL``, error or failed assertion in its log.
Any failed run, time-out, build error or bad argument makes the script exit
non-zero. For example::

    scripts/tap_range.sh 16 build/tap_range

The runs below were made at commit 7cd5a24, whose ``rtl/``, ``tb/`` and
``model/`` are those of release 1.0 (the frozen RTL of 1ea8b94 with the one
change after the freeze, and the bench with the reset-edge change described
under "Miss at 13 taps"). The copied packages held ``localparam int TAPS =
12;``, ``13;`` and ``16;``, and only the 16-tap model contains the
``g_paired`` branch of ``corr``. The command was ``make tap-range
TAP_RANGE="12 13 16"``.

Results
-------

Every one of the twelve runs of ``design.json`` passed at each length.

============================================ ========== ========== ==========
run                                          12 taps    13 taps    16 taps
============================================ ========== ========== ==========
``test=workload,seed=1``                     pass 0.6 s pass 0.6 s pass 0.6 s
``test=ppm,seed=2``                          pass 0.7 s pass 0.6 s pass 0.6 s
``test=stop,seed=3``                         pass 1.5 s pass 1.4 s pass 1.5 s
``test=stop,seed=11``                        pass 1.5 s pass 1.5 s pass 1.5 s
``test=resets,seed=4``                       pass 1.6 s pass 1.6 s pass 1.6 s
``test=resets,seed=12,command_delay=0``      pass 1.6 s pass 1.6 s pass 1.6 s
``test=sweep,seed=5,verilator+rand+reset+2`` pass 1.3 s pass 1.3 s pass 1.3 s
``test=bands,seed=6``                        pass 1.8 s pass 1.8 s pass 1.9 s
``test=apply,seed=7``                        pass 1.2 s pass 1.1 s pass 1.2 s
``test=pause,seed=8``                        pass 0.9 s pass 0.8 s pass 0.9 s
``test=stall,seed=9``                        pass 0.6 s pass 0.6 s pass 0.6 s
``test=windows,seed=10``                     pass 1.0 s pass 0.9 s pass 1.0 s
bench build                                  11 s       10 s       11 s
whole command, wall clock                    45 s for the three lengths
============================================ ========== ========== ==========

.. code-block:: text

   tap_range: TAPS 16, commit 7cd5a24
   test=workload,seed=1                             PASS        0.6  FIGURE bin_cycles 15.00
   test=apply,seed=7                                PASS        1.2
   TAP RANGE PASS taps=16: 12 runs

The workload run printed ``FIGURE bin_cycles 15.00`` at both lengths, so the
paired MAC keeps the slot rate, and the ``ppm`` run (case L6) passed at 16 taps.
As a second opinion we ran the sign-off command's design and bench checks on
the 12- and 16-tap trees of an earlier run (commit 13806a8, eleven bench runs
then), with a configuration of its own in the build folder. Both gave ``PASS
bench 17 of 17 items passed`` and ``bench_bin_cycles=15``. That second opinion
was not repeated at 7cd5a24.

The script was seen to fail, in the run at 13806a8. On a copy whose correlator takes the pair phase
from the slot's parity instead of the launch point (``first_of_pair = writing
&& !in_slot[0]``), the 16-tap run failed 9 of 11 runs and exited 1. The two
runs that passed, ``workload`` and ``bands``, use only even offsets, while the
others meet odd ones, so the L9 case is exercised at 16 taps::

   test=apply,seed=7    FAIL  0.3  BENCH FAIL: segment 2 pulse 0 bin 0: got fffcfff9, model fffbfff8 (at 290967.5 ns, test apply)
   TAP RANGE FAIL taps=16: 9 of 11 runs failed

A tap count of 20 is refused with exit 2, and a 0.2 s run limit turned every run
into a time-out failure.

Miss at 13 taps
---------------

At commit 13806a8 we also ran the lengths in between once. 8 to 12 and 14 to
16 passed, but 13 failed one run::

   test=resets,seed=4    FAIL  0.3  BENCH FAIL: fus_valid is not low during a core reset (at 356064.9 ns, test resets)

The RTL is not at fault. In the resets test, the case "core reset during
APPLY" (``tb/nueces_tb.sv`` line 1176, line numbers as of 13806a8) waits 0 to
6 core cycles with ``@(posedge core_clk)`` and then drives ``core_rst_n`` low, in the same time
step as that rising edge. The stream consumer (the ``always @(posedge
core_clk)`` block at line 284) runs in the same time step, and when it runs
after the reset was driven it sees ``core_rst_n`` low while the reset has not
yet passed the synchronizer's nonblocking update, so ``fus_valid`` still shows
the word on offer. Line 292 then fails. One picosecond later ``fus_valid`` is 0,
as a trace of the failing run shows::

   356064.9 ns core_rst_n falls, core_clk=1 fus_valid=1
   356064.9 ns check: core_rst_n=0 fus_valid=1 head_valid=1 rst_sync=1
   356064.9 ns 1 ps later: fus_valid=0
   356073.3 ns check: core_rst_n=0 fus_valid=0 head_valid=0 rst_sync=0

Whether a word is on offer at that edge depends on where fusion sits in the
slot, which moves with the tap count. The same race therefore fails other seeds
at 12 taps, while at 8 and 16 taps none of 60 seeds had a word on offer there. With the check
moved to the second edge of a reset, a second line (308) carried the stale word
into the next cycle's "fus_valid fell while a word was offered" check, so that
line needs the reset too. Seeds 1 to 60 of the ``resets`` and ``sweep`` tests
before and after the change below:

========= ======================== ========================
tap count resets failing, before   resets failing, after
========= ======================== ========================
8         0 of 60                  0 of 60
12        12 of 60                 0 of 60
13        11 of 60                 0 of 60
16        0 of 60                  0 of 60
========= ======================== ========================

``sweep`` passed all 60 seeds at every one of these lengths, before and after.
With the change, all eleven runs of that time passed at every length from 8
to 16. The change landed in the bench at commit ad3f758, as it stands below,
and the 13-tap ``resets`` runs passed at 7cd5a24 (table above)::

   @@ -239,6 +239,7 @@
      bit  core_reset_seen = 0;
   +  bit  core_reset_held = 0;
   @@ -289,7 +290,10 @@
      core_reset_seen = 0;
   -  if (!core_rst_n && fus_valid !== 1'b0) fail("fus_valid is not low during a core reset");
   +  // A reset that falls in this time step may not have reached fus_valid when this block runs,
   +  // so the check starts at the second edge of the reset.
   +  if (!core_rst_n && core_reset_held && fus_valid !== 1'b0) fail("fus_valid is not low during a core reset");
   +  core_reset_held = !core_rst_n;
   @@ -305,7 +309,7 @@
   -  offered = fus_valid === 1'b1 && !fus_ready;
   +  offered = fus_valid === 1'b1 && !fus_ready && core_rst_n;

Not run
-------

Coverage and the mutant draw were not run at 12 or 16 taps, and neither was
synthesis, so there is no gate-level run, equivalence check, size or layout at
these lengths. The scan-shift and four-state reset checks, which run in the
team's simulator, were not repeated, and Verilator is the only simulator that
ran these benches. Beyond the seed sweep above, only the seeds of
``design.json`` were run. Lengths 9 to 11, 14 and 15 ran once each at 13806a8
and passed, and were not run at 7cd5a24.
