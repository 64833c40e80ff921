Stop and restart in the sustained workload (stop-restart)
=========================================================

The ``stop`` run of the testbench streams with random band offsets, probe sets
1 and 2, window reads in the background every 0.4 to 2.5 us and ``fus_ready``
at 70% with stalls of 20 to 600 core cycles every 5 to 15 us. Into that stream
it puts clock losses and core stops one after another, each in the middle of a
frame (sample 1150 to 1400). adc_clk vanishes twice for 3 to 12 us, and
core_clk is stopped twice after ``core_stop_ack`` rises, at a random time 0 to
8 ns after the acknowledge and so at a random phase of its period. The
controller restarts it 0 to 8 ns late and lowers ``core_stop_req`` 3 to 20
cycles later. The second stop follows an APPLY by a few nanoseconds.

We added three stops to cover what the first version left out. In the first,
core_clk keeps running while the stop is acknowledged and adc_clk vanishes
inside it. The core half of the status crossing runs on the gated clock, so
STATUS, IRQ_STATUS and the three counters must read the same before and after
the loss while ``core_stop_ack`` is high, and ADC_HOLD and ADC_LOSS must appear
only after the restart. In the second, core_rst_n pulses for two core periods
while core_clk is stopped. The core can leave reset only on core_clk edges, so
CORE_READY must read 0 and PULSE_COUNT must not move until the clock runs
again. In the third, STATE_CLEAR is written just before the stop request, so
the stop is acknowledged only once the sweep is done (4.4 us after the request
instead of about 0.2 us) and the state bins read back cleared after the
restart.

Every stop also checks that ``fus_valid`` is low while the acknowledge is high,
that a state window read already on its way when the window closes ends within
515 hclk cycles, and that window reads, window writes and APPLY answer ERROR
within three cycles during the stop. After each restart the bench takes the
words left in the skid FIFO, then reads back CTRL, IRQ_ENABLE, BAND_OFFSET0 to
3, PROBE_SEQ and LOOP_GAIN and both halves of 8 random state bins (300 to 511)
before the new segment reaches them. Output of the new segment must start by
the second frame marker, and its first complete pulse must match the reference
model.

Results
-------

The bench prints one ``EVENT`` line for each event when the next one begins.
We ran seeds 3, 11 and 21 on the RTL at commit 1fea674 (seeds 3 and 11 are the
two ``stop`` runs of ``design.json``). Seed 3 also ran on the routed netlist,
compiled flat with the kit's cell and SRAM models, without delays and from a
random start (``+verilator+rand+reset+2 +verilator+seed+2``). The netlist is
the ``final.v`` that the sign-off run wrote at 02:41 UTC from the layout of
ed9746a (frozen RTL of 1ea8b94), sha256 ``8a1e3f26...81a95bb``. All four runs
ended in ``BENCH PASS``, and the netlist printed the same seven lines as the RTL
for seed 3.

.. code-block:: text

   EVENT 2 core stop at 302873.1 ns (frame sample 1151), acknowledged after 220.0 ns; core_clk
     stopped at level 1, 3.09 ns after its last edge (133 deg); held 6941.6 ns, restarted 7.428 ns
     late; CTRL, IRQ_ENABLE, BAND_OFFSET0-3, PROBE_SEQ and LOOP_GAIN read back unchanged, 8 state
     bins read back unchanged; output resumed after marker 1; 1 complete pulses after the restart
     matched the model
   EVENT 5 core stop with core_clk running and adc_clk lost at 887163.2 ns (frame sample 1151),
     acknowledged after 220.0 ns; core_clk left running, ack seen at level 1, 3.13 ns after its
     last edge (135 deg); held 11648.0 ns, restarted 7.556 ns late; ...
   EVENT 7 core stop during STATE_CLEAR at 1286820.7 ns (frame sample 1152), acknowledged after
     4430.0 ns; core_clk stopped at level 0, 2.68 ns after its last edge (296 deg); ...; 8 state
     bins read back cleared; output resumed after marker 1; 1 complete pulses after the restart
     matched the model
   summary: 7206 words, 13 complete pulses, 7 partial, 0 skipped, 8 flushes in the model
   BENCH PASS

The three seeds ran again on the RTL at da95080, after the change to
``ahb_regs`` and the later bench changes. Each passed and printed the same
seven ``EVENT`` lines, with the times, phases and outcomes of the table below.

The release run (``signoff-release``, commit 3aa5edd) ran both ``stop`` runs of
``design.json`` (seeds 3 and 11) on its routed netlist (``build/final/nueces_csc.v``,
sha256 ``fa02333b345e9b27...``) through the sign-off gate-level check, from three
random start states and from all ones. All eight runs ended in ``BENCH PASS``,
and the first of each seed printed the same seven ``EVENT`` lines as the RTL.

The phase is the time since core_clk's last edge, in degrees of its period from
the last rising edge. For an adc_clk loss the line gives the time of the last
rising edge before the clock stopped.

===== ======================================= =================== =================== ===================
event kind                                    seed 3              seed 11             seed 21
===== ======================================= =================== =================== ===================
1     adc_clk loss                            100.0 us, 11.5 us   100.0 us, 9.4 us    100.0 us, 9.7 us
2     core stop                               302.9 us, 133 deg   300.8 us, 202 deg   301.1 us, 290 deg
3     adc_clk loss                            494.9 us, 8.9 us    492.7 us, 4.2 us    493.1 us, 8.1 us
4     core stop after an APPLY                695.2 us, 303 deg   688.3 us, 303 deg   692.5 us, 6 deg
5     core_clk running, adc_clk lost inside   887.2 us, 135 deg   880.3 us, 200 deg   884.5 us, 16 deg
6     core reset with core_clk stopped        1094.8 us, 288 deg  1086.5 us, 134 deg  1094.6 us, 299 deg
7     stop during STATE_CLEAR                 1286.8 us, 296 deg  1278.5 us, 253 deg  1286.6 us, 119 deg
===== ======================================= =================== =================== ===================

Each cell gives the time of the stop request (for a loss, the last adc_clk
rise) and the phase of core_clk at the stop (for a loss, how long adc_clk was
gone). In all 21 events output resumed after the first frame marker that
followed the restart, the complete pulse after the restart matched the model
(one before the next event began, 13 complete pulses in each run), and the
eight control registers and 8 state bins read back as the model holds them. A
run reads back 40 state bins in all, 8 after each of its five stops.

===================================== ===================== =======================
stop run                              before (34f96ef)      after (1fea674)
===================================== ===================== =======================
events                                4                     7
simulated time, seed 3                651 us                1.45 ms
run time on the RTL, seed 3           0.45 s                1.1 s
mutants caught first by the run       8, 16, 107, 108       8, 17, 94, 107, 111 (a)
===================================== ===================== =======================

The mutant figures marked (a) come from the sign-off mutant run on 687d706,
whose stop run differs from 1fea674 only by event 7 and the wording of the
lines. Mutant 17 (the root gate's test enable inverted, so the gate never shuts in
operation) fails event 5, because STATUS loses SYNCED and gains ADC_HOLD while
the stop is acknowledged. Mutants 94 and 111 (the bus side takes every status
snapshot without waiting for its toggle) fail event 6, where PULSE_COUNT jumps
back to the count before the reset and CORE_READY reads 1 while the core waits
in reset. Mutants 16 and 108 are still caught, now first by the ``pause`` and
``workload`` runs.

Withdrawn requests
------------------

The interface now states what a request withdrawn before ``core_stop_ack``
rises must do (Stop handshake and Where requests meet, in the Nueces-CSC
interface). The ``stop`` run gained eight events after event 7, with the
background window reads paused so that the drain time is the core's own. Six
withdraw the request at different points of the drain: 3 to 12 core cycles in,
a few nanoseconds after an APPLY of new band offsets, while a replica window
read is in flight, after a window write, a state window read and an APPLY were
refused (the drain held for 1 us by a consumer stall, so samples are lost), and
1.5 or 0.5 core cycles before or 0.5 cycles after the consumer takes the word
that holds the drain. Event 14 lowers the request after a stop and raises it
again two or three cycles later, before ``core_stop_ack`` has fallen. Every
event checks the acknowledge, FLUSH_COUNT, the window and APPLY eight hclk
cycles after the fall, the eight control registers and 8 state bins, and the
words at the port against the model. For the last three events the request is
placed one adc period before a slot start, and a probe of ``clkctl``'s step
(kept out of the bench) showed that the fall reached the masked step, the
stopped step and the shut step, in that order, on seeds 3, 5, 11 and 21.

Both ``stop`` runs of ``design.json`` fail at event 15 on the RTL of aeab2cc.
The first fourteen events pass, and events 1 to 7 print the same lines as
before. Seed 3:

.. code-block:: text

   EVENT 8 stop withdrawn 7 core cycles after its request at 1452256.8 ns (frame sample 302),
     held 57.4 ns; core_stop_ack stayed low, no flush, a word offered 13 core cycles after the
     withdrawal; window and APPLY served 8 hclk cycles after the withdrawal; ...
   EVENT 9 stop requested 0.4 ns after an APPLY of new band offsets, withdrawn 4 core cycles
     later ...; core_stop_ack stayed low, no flush, ...; the new segment began output after marker 1
   EVENT 10 stop withdrawn 4 core cycles after its request, a replica window read in flight (OKAY
     after 10 hclk cycles) ...; core_stop_ack stayed low, no flush, ...
   EVENT 11 stop held by a consumer stall, withdrawn after a window write, a state window read and
     an APPLY were refused ..., held 1014.7 ns; core_stop_ack stayed low, samples lost, one flush; ...
   EVENT 12 stop withdrawn 1.5 core cycles before the consumer took the word that held the drain
     ..., held 226.7 ns; core_stop_ack stayed low, no flush, ...
   EVENT 13 stop withdrawn 0.5 core cycles after the consumer took the word that held the drain
     ..., held 245.8 ns; core_stop_ack rose 12.5 ns after the withdrawal and fell 16.7 ns later,
     one flush; ...; output resumed after marker 1
   EVENT 14 core stop at 2054816.5 ns ...; request released and raised again 2 core cycles later
     with core_stop_ack still high; core_stop_ack fell 37 ns after the release and rose again
     140 ns later; ...; output resumed after marker 1
   BENCH FAIL: stop withdrawn 235.7 ns after its request, core_stop_ack stayed low: FLUSH_COUNT
     advanced by 1, expected 0 (at 2222419.4 ns, test stop)

Seed 11 prints the same outcomes and fails the same way at 2214119.3 ns
(request withdrawn 234.2 ns after it rose). The fault is in ``clkctl``. When the
fall of the request reaches it in the cycle after the root gate shut, the shut
step sends the block through the opening step, which raises ``restart_flush``,
although ``core_stop_ack`` never rose and no sample was lost (at most 10 words
in the adc FIFO). On seed 3 the request falls at 2220653.4 ns, the gate shuts
at the edge of 2220665.9 ns with the synchronized request already low, the
opening step follows at 2220674.2 ns and ``restart_flush`` is high at
2220682.5 ns. The segment ends, the pulse in progress is abandoned and
FLUSH_COUNT advances. The acknowledge stays low throughout, so the controller
sees a withdrawn stop that cost up to two frames of output. The check stays in
as a listed miss. A withdrawal that reaches ``clkctl`` one cycle earlier
(masked step, event 12) or one cycle later (stopped step, event 13) behaves as
stated.

A bench fault was put in once to show that the new checks bite: with
``core_stop_ack`` expected to rise after every withdrawal, both seeds failed at
event 8 (``BENCH FAIL: injected: core_stop_ack expected to rise after every
withdrawal``). The fault was then removed.

===================================== ===================== =======================
stop run                              before                after
===================================== ===================== =======================
events                                7                     15 (fails at 15)
simulated time, seed 3                1.47 ms               2.22 ms (to the failure)
run time on the RTL, seed 3           1.2 s                 1.9 s
run time on the RTL, seed 11          1.2 s                 1.9 s
===================================== ===================== =======================

With event 15 left out, both seeds ran to ``BENCH PASS`` in 2.0 and 2.1 s
(about 2.24 ms simulated), well inside the 40 s budget and the bench's 3 ms watchdog.

Not covered
-----------

* A withdrawal between 0.25 and 0.5 us after the request, where a sample may or
  may not be lost. The bench refuses to place one there.
* Withdrawals on the routed netlist. Only the RTL was run.
* A stop during an adc reset or a bus reset, and a stop request at each cycle
  of a window access. Only one window read is in flight at each stop, at a
  random time.
* Timing. The gate-level run has no delays, and the acknowledge time is
  polled every 10 ns.
* Seed 21 was not run on a netlist.
