Reset cases of the testbench (reset-cases)
==========================================

Nueces-CSC has three asynchronous resets, core_rst_n, adc_rst_n and hresetn,
each with a minimum length of two periods of its own clock (16.7 ns, 62.5 ns
and 33.3 ns). The testbench applies them in the ``resets`` and ``sweep`` runs
and in one event of the ``stop`` run. Every run also starts with the power-on
sequence: all three low 1 ns in, core_rst_n released after 67.5 ns, adc_rst_n 1
to 20 ns later and hresetn 2 ns after the next hclk edge.

After a core reset the bench drops the model's segment and reloads it with the
applied copy, reads back the state words of the pulse that the lost skid FIFO
may have cut (each must be untouched or exactly the loop's result, in order
from the first), waits for CORE_READY and requires a complete pulse of a new
segment that matches the model within three frame markers. After a bus reset
it expects every register at its reset value except CTRL.RUN, and the fused
stream to run on in the same segment. Most runs end by reading back 8 to 24
random state bins against the model.

Cases
-----

The runs are those of ``design.json`` at commit 1fea674. The ``resets`` and
``sweep`` runs were repeated at 1ad1b5f, which lacks only the sweep's summary
lines, on the routed netlist named in the stop-restart record. They started
from random states (``+verilator+rand+reset+2`` with simulator seeds 3 and 1)
and passed there as well.

=== =========================================================== ======================================== =======
#   case                                                        run                                      outcome
=== =========================================================== ======================================== =======
1   power-on from a random state of every flop and RAM          ``+test=sweep +seed=5                    pass
                                                                +verilator+rand+reset+2``
2   core reset alone at 16.7 ns in mid-stream, staged           ``+test=resets +seed=4``                 pass
    registers differing from the applied copy, then a trace
    window read in the first hclk cycle after it
3   STATE_CLEAR in the first cycles after a core reset, four    ``+test=resets +seed=4``                 pass
    times, first try 2 to 5 hclk cycles after the pulse
4   long core reset (1 us): window read and APPLY answer ERROR  ``+test=resets +seed=4``                 pass
    within 3 cycles, CTRL kept, CORE_READY 0 then 1
5   core reset 0 to 6 core cycles into an APPLY transfer        ``+test=resets +seed=4``                 pass
6   adc reset alone at 62.5 ns, then a replica window read in   ``+test=resets +seed=4``                 pass
    the first hclk cycle and a frame marker 40 samples after
    the gap word
7   all three at their minimum lengths together, CTRL reads 0   ``+test=resets +seed=4``                 pass
    in the first hclk cycle after, replica words kept
8   bus reset alone at 33.3 ns, with a write presented during   ``+test=resets +seed=4``                 pass
    it that must not land, ID read in the first hclk cycle
    after, stream runs on for two frames
9   core reset and bus reset alone with window reads in flight  ``+test=resets +seed=4``                 pass
10  core reset while core_clk is stopped in a core stop         ``+test=stop +seed=3``, ``seed=11``      pass
11  core or bus reset in each of 24 cycles after the address    ``+test=sweep +seed=5                    pass
    phase of an APPLY (core_clk cycles for the core reset,      +verilator+rand+reset+2``
    hclk cycles for the bus reset)
12  the same over the high half of a state window write         ``+test=sweep ...``                      pass
13  the same over a replica window read                         ``+test=sweep ...``                      pass
14  adc reset 0 to 7 core cycles after an adc_clk rise, across  ``+test=sweep ...``                      pass
    the way of a FIFO word to the read side
15  STATE_CLEAR taken in the two hclk cycles after core_rst_n   ``+test=resets +seed=12                  pass
    falls (failed on the frozen RTL, see below)                 +command_delay=0``
=== =========================================================== ======================================== =======

Cases 3, 9, 10, 13 and 15 are new. Case 3 catches mutant 101 (a reload
transfer started while another is pending) and case 10 mutants 94 and 111. No
mutant of the draw is caught by case 13 alone. Mutant 9 (the replica RAM's read
flag not cleared by the core reset) still survives case 13, because the data
register that the flag loads is overwritten by the next read before any output
uses it.

Lines from the passing runs:

.. code-block:: text

   [228015.6 ns] resets: STATE_CLEAR straight after a core reset
   [345890.3 ns] resets: complete pulse after STATE_CLEAR after a core reset
   [740015.6 ns] resets: long core reset
   [746673.3 ns] resets: long core reset: 0 bins of segment 6 pulse 1 were written back but not seen
   [1354808.4 ns] resets: core reset under window traffic
   [1478986.7 ns] resets: complete pulse after a core reset under window traffic
   [1481885.4 ns] resets: bus reset under window traffic
   summary: 7364 words, 13 complete pulses, 2 partial, 0 skipped, 11 flushes in the model
   BENCH PASS

   [51942.7 ns] sweep: APPLY under a core or a bus reset in each of 24 cycles: 48 OKAY, 0 ERROR, 0 cut by the bus reset
   [96260.3 ns] sweep: state window write under a core or a bus reset in each of 24 cycles: 37 landed whole,
     11 left the word untouched
   [130277.6 ns] sweep: replica window read under a core or a bus reset in each of 24 cycles: 20 right word,
     19 ERROR, 9 cut by the bus reset
   [1124106.2 ns] sweep: adc reset 7 core cycles after a rising edge of adc_clk
   BENCH PASS

The APPLY itself ends in its first data cycle, so the sweep resets the
configuration handshake that follows it, not the bus transfer.

A command lost after a core reset
---------------------------------

Case 15 was a miss on the frozen RTL. The bus side learned of a core reset
through the reset synchronizer into hclk and then a two-flop level synchronizer
behind it, so it still saw the core up for two hclk cycles after core_rst_n
fell. A STATE_CLEAR whose address phase fell in those cycles finished OKAY in
the cycle where the hclk half of the handshake was held in reset, its request
toggle never left, and the state was not cleared. With the reset pulse at
16.7 ns the address phase came 14 ns after core_rst_n rose again:

.. code-block:: text

   [228015.6 ns] resets: STATE_CLEAR straight after a core reset
   [282526.0 ns] scoreboard: segment 3 pulse 0 bin 4: got 0020ffca, model 0020ffcb
   BENCH FAIL: segment 3 pulse 0 bin 4: got 0020ffca, model 0020ffcb (at 282526.2 ns, test resets)

The requirements allow no port to accept a transfer while the logic behind it
is in reset, so the RTL was changed (see RTL freeze in the specification): the
flag that refuses commands and window accesses is now cleared by the
synchronized core reset itself and released two hclk cycles after it. The
case now runs in ``design.json`` as ``+test=resets +seed=12
+command_delay=0``, which fails on the frozen RTL and passes on the changed
one:

.. code-block:: text

   frozen RTL:  BENCH FAIL: segment 3 pulse 0 bin 2: got ffc9ffde, model ffcaffde (at 284026.1 ns, test resets)
   changed RTL: BENCH PASS

An APPLY in the same cycles was not run as its own case.

Not run
-------

* Resets shorter than the minimum length, and resets in test mode.
* A reset in each cycle of the status transfer or of a STATE_CLEAR sweep.
  Both are hit only at random times.
* An adc reset under window traffic.
* Case 15 on the routed netlist.
