Nueces-CSC interface
====================

This is what integration and the testbench see of Nueces-CSC: the ports, the
register map, the RAM windows, and the outcome wherever two requests meet on one
address or resource. The function behind it is in the Nueces-CSC
specification.

Two parts are built from the same sources: ``nueces_csc`` with 512 range bins a
pulse and ``nueces_csc_long``, for fibers up to 12.8 km, with 1,024 bins. They
have the same ports, clocks, registers and function. They differ in the bin
count B, in the frame length (4B samples) and in the RAM window map. Where this
document gives a figure that depends on the part, it is written with B or given
for both parts.

Ports
-----

=================== ===== ===== ========= ============================================================
port                dir   bits  clock     meaning
=================== ===== ===== ========= ============================================================
``adc_clk``         in    1               sample clock, 32 MHz, forwarded with the samples, may stop
``adc_rst_n``       in    1     async     adc-side reset, active low
``adc_i``           in    12    adc_clk   I sample, two's complement, valid 3 to 15 ns after the rise
``adc_q``           in    12    adc_clk   Q sample
``adc_frame``       in    1     adc_clk   1 on the first sample of a probe frame
``hclk``            in    1               AHB clock, 60 MHz, never stops
``hresetn``         in    1     async     bus reset, active low
``ahb_hsel``        in    1     hclk      AHB-Lite slave select
``ahb_haddr``       in    16    hclk      byte address
``ahb_htrans``      in    2     hclk      transfer type (IDLE, BUSY, NONSEQ, SEQ)
``ahb_hwrite``      in    1     hclk      1 for a write
``ahb_hsize``       in    3     hclk      transfer size, only 2 (word) is accepted
``ahb_hwdata``      in    32    hclk      write data
``ahb_hready``      in    1     hclk      bus ready
``ahb_hrdata``      out   32    hclk      read data
``ahb_hreadyout``   out   1     hclk      slave ready
``ahb_hresp``       out   1     hclk      0 OKAY, 1 ERROR
``irq``             out   1     hclk      interrupt, level, active high
``core_clk``        in    1               core clock, 120 MHz
``core_rst_n``      in    1     async     core reset, active low
``core_stop_req``   in    1     async     request to stop core_clk
``core_stop_ack``   out   1     core_clk  core_clk may be stopped
``fus_data``        out   32    core_clk  fused bin, I in 31:16, Q in 15:0
``fus_first``       out   1     core_clk  bin 0 of a pulse
``fus_last``        out   1     core_clk  bin B - 1 of a pulse (511 or 1,023)
``fus_valid``       out   1     core_clk  a word is offered
``fus_ready``       in    1     core_clk  the consumer takes it
``scan_clk``        in    1               scan shift clock, 25 MHz
``test_mode``       in    1     static    0 in operation
``scan_en``         in    1     static    0 in operation
``scan_in``         in    8     scan_clk  chain inputs
``scan_out``        out   8     scan_clk  chain outputs
=================== ===== ===== ========= ============================================================

Fused stream
~~~~~~~~~~~~

A word moves when ``fus_valid`` and ``fus_ready`` are both 1 at a core_clk rise.
Once ``fus_valid`` is 1 it stays 1, with the word unchanged, until the word is
taken, also across a core stop. A pulse is B words, bin 0 (``fus_first``) to
bin B - 1 (``fus_last``). A pulse that was abandoned (see Discontinuities in the
specification) ends early without ``fus_last``, and the next word with
``fus_first`` starts a new pulse. At the nominal rates a word is offered every
15 core cycles on average.

ADC input
~~~~~~~~~

One sample is taken on every adc_clk rise while the adc side is out of reset.
``adc_frame`` marks the first sample of each frame of 4B samples (2,048 or 4,096). adc_clk may stop
at any time and for any length. While it runs it must be faster than a fifth
of core_clk (see Slots in the specification). Otherwise the clock-loss hold that
every core reset sets is never released, so the adc side stays in reset, no
sample is taken, and only STATUS.ADC_HOLD = 1 shows it.

After an adc reset the first word written carries the sample taken at the
third adc_clk rise after ``adc_rst_n`` rises, with the gap flag, or at the
fourth rise when the release comes too close to a rise for the first stage of
its synchronizer. The first frame marker sampled at that rise or later starts
the next segment, and one sampled before it is lost. An adc reset is not taken for an
adc_clk loss, so it raises no ADC_HOLD and sets no ADC_LOSS.

Stop handshake
~~~~~~~~~~~~~~

``core_stop_req`` is raised by the chip's controller with core_clk running. When
``core_stop_ack`` rises, core_clk may be stopped at any phase. To restart, the
controller runs core_clk first and then lowers ``core_stop_req``;
``core_stop_ack`` falls when the core runs again. ``fus_valid`` is low from
before ``core_stop_ack`` rises until after it falls. Each level of
``core_stop_req`` must last at least two core_clk periods with core_clk
running, or it may go unseen.

``core_stop_ack`` rises at most 0.38 us after ``core_stop_req`` at 120 MHz
(0.35 us at 133 MHz) with the correlators' 8 taps, and at most 0.45 us
(0.41 us) in a build with any other tap count from 9 to 16. When a
STATE_CLEAR sweep runs or starts with the request, it rises at most 4.59 us
(4.14 us) after the request at every tap count (derived in the
specification, core_clk stop). These bounds hold when an offered word is
taken, because the drain waits while ``fus_valid`` is 1 and ``fus_ready`` 0.
``core_stop_ack`` falls at most five core_clk cycles after ``core_stop_req``
falls, and the RAM windows, APPLY and STATE_CLEAR are served again at most
three hclk cycles after that (0.1 us after the fall, or later after a core
reset during the stop, see Waits on the core).

A core reset during a stop lowers ``core_stop_ack`` at once, with core_clk
stopped. When the controller runs core_clk again with ``core_stop_req`` still
high, the core takes the request as a new stop: it finds nothing in flight and
raises ``core_stop_ack`` again, and lowering ``core_stop_req`` then restarts it
with a flush as after any stop.

The controller may withdraw a request by lowering it before ``core_stop_ack``
rises. The stop is then abandoned: ``core_stop_ack`` stays low, the RAM windows
and APPLY are served again, and the core carries on with its segment without a
flush. Because the request passes a synchronizer, a fall in the last cycles of
the drain can meet the acknowledge. ``core_stop_ack`` then rises and falls
again within eight core_clk cycles of the fall, and the core restarts with a
flush exactly as after a stop. The controller must not stop core_clk on such an
acknowledge.

While a request is seen the core starts no slots, so the 16-sample adc FIFO
fills. A request withdrawn within 0.25 us of its rise loses no sample. One
held for more than 0.5 us always loses samples, and the segment then ends at
the gap as for any loss of samples (see Discontinuities in the specification).
After such a stop the FIFO is still full when ``core_stop_req`` falls, and the
samples taken in up to 2.6 adc_clk periods after the fall (81 ns at 120 MHz,
73 ns at 133 MHz) are lost with the stop's samples, or in up to 3.9 periods
when the two synchronizers on the way each resolve a cycle late. A frame marker
sampled within three adc_clk periods after the fall (four with late
synchronizers) can therefore be lost. Output resumes before the second frame
marker sampled after those three (or four) periods.

A request raised again before ``core_stop_ack`` has fallen does not cancel the
restart. ``core_stop_ack`` falls, the core flushes, and a new stop follows with
its own drain and acknowledge. For such a request, and for one raised less than
0.1 us after the fall, the bounds above count from 0.1 us after the fall.

Register map
------------

Every access is a 32-bit word access (``ahb_hsize`` = 2) at an address that is a
multiple of four. Any other size or alignment, an unmapped address, or a write
to a read-only window answers ERROR (two cycles, as AHB-Lite requires). Writes
to read-only registers are ignored. Register accesses complete without wait
states, except in the first cycles after ``hresetn`` rises (see Resets) and a
COMMAND write that arrives while it cannot be taken at once (APPLY_BUSY, a core
reset or a closed window). Such a write takes at least one wait state even when
it sets neither command bit, because the slave decides on the wait in the
address phase, before it sees the data.

======== ================ ====== ======================================================================
address  name             access fields
======== ================ ====== ======================================================================
0x0000   ID               RO     bits 31:16 0x4E43, bits 15:8 part, bits 7:0 revision (see below)
0x0004   CTRL             RW     bit 0 RUN (reset 0 only while core_rst_n and hresetn are low together)
0x0008   COMMAND          WO     bit 0 APPLY, bit 1 STATE_CLEAR (write 1 to start, reads 0)
0x000C   STATUS           RO     bit 0 APPLY_BUSY, bit 1 CLEAR_BUSY, bit 2 CORE_READY, bit 3 ADC_HOLD,
                                 bit 4 WINDOW_CLOSED, bit 5 SYNCED
0x0010   IRQ_STATUS       W1C    bit 0 DROP, bit 1 ADC_LOSS, bit 2 FLUSH, bit 3 CORE_TIMEOUT (from revision 0x02)
0x0014   IRQ_ENABLE       RW     same bits (reset 0)
0x0018   PULSE_COUNT      RO     pulses fused complete, counted when bin B - 1 enters the output FIFO
                                 (before it is taken at ``fus_*``), modulo 2^32
0x001C   DROP_COUNT       RO     pulses dropped by the overwrite rule
0x0020   FLUSH_COUNT      RO     segments ended by a discontinuity
0x0024   BIN_COUNT        RO     B, the bins a pulse (512 or 1,024), from revision 0x03
0x0040   BAND_OFFSET0     RW     bits 7:0, launch offset of band 0 in band samples (reset 0)
0x0044   BAND_OFFSET1     RW     band 1
0x0048   BAND_OFFSET2     RW     band 2
0x004C   BAND_OFFSET3     RW     band 3
0x0050   PROBE_SEQ        RW     bits 3:0 SET_FIRST, bits 11:8 SET_LAST (reset 0)
0x0054   LOOP_GAIN        RW     bits 2:0 ALPHA (reset 3), bits 11:8 BETA (reset 4)
0x0058   BAND_ENABLE      RW     bits 3:0, 1 for each band that is fused (reset 0xF), from release 1.1
======== ================ ====== ======================================================================

ID tells the parts and revisions apart:

=========== ==================== ===== ======== =============================================
ID          part                 bins  release  difference to the row above
=========== ==================== ===== ======== =============================================
0x4E430100  ``nueces_csc``       512   1.0
0x4E430101  ``nueces_csc``       512   1.1-2.2  BAND_ENABLE
0x4E430102  ``nueces_csc``       512   2.3      bounded COMMAND wait, CORE_TIMEOUT
0x4E430103  ``nueces_csc``       512   3.0      core reset during a stop, BIN_COUNT
0x4E430203  ``nueces_csc_long``  1,024 3.0      the part itself (same function as 0x4E430103)
=========== ==================== ===== ======== =============================================

Software reads ID first. A part code (bits 15:8) of 0x01 has 512 bins and the
2.x window map, 0x02 has 1,024 bins and the long window map. From revision 0x03
BIN_COUNT gives the bin count directly; on earlier revisions its address answers
ERROR. The revision field comes from tie cells that a metal-only revision can
change, so it is the one field whose value may differ between parts of one
base layout. Revisions count up in one sequence for each part code, whatever
the base layout: the 2.2 base takes no further metal-only revision, and the
next revision of either 3.0 part is 0x04, so a feature given "from revision
0x03" holds for every later revision.

Unused bits read 0. ``irq`` is 1 while any bit of IRQ_STATUS & IRQ_ENABLE is 1.
IRQ_STATUS bits 0 to 2 are set when DROP_COUNT or FLUSH_COUNT advances or ADC_HOLD
rises, bit 3 when an access ends in ERROR by a time-out (see Waits on the core),
and every bit is cleared by writing 1. The hold with which a core reset starts
sets no ADC_LOSS. A discontinuity while no segment runs (the core is still
searching for a marker) ends nothing and is not counted.

CORE_READY is 1 when the core is out of reset and holds a configuration. SYNCED
is 1 while a segment is running. WINDOW_CLOSED is 1 while a stop request keeps
the RAM windows, APPLY and STATE_CLEAR closed. It rises at most 0.1 us after
``core_stop_req`` and falls when they are served again after the restart (see
Stop handshake for both bounds). A core reset clears it, and CORE_READY = 0
then shows that they are closed. STATUS and the counters follow the core
within 64 hclk cycles.

A core reset reaches the bus side at the first hclk rise after ``core_rst_n``
falls, and from then until the windows open again after it (Waits on the core)
the core is down. While it is down, the STATUS bits that come from the core
(CORE_READY, ADC_HOLD, SYNCED and the sweep part of CLEAR_BUSY) read 0, and
PULSE_COUNT, DROP_COUNT and FLUSH_COUNT keep the values of the last snapshot
before the reset. The core reset clears the core's counts, so the first
snapshot after the core is back reads them from 0, and the reset itself counts
no flush. APPLY_BUSY stays 1 for a transfer that is pending across the reset
until the core has carried it out, once it has left reset, and CLEAR_BUSY
stays 1 for a STATE_CLEAR whose transfer is pending across the reset until its
sweep has ended. A core reset ends a sweep that is already under way, and the
sweep is not resumed. The state words that it has reached hold the clear value,
the others keep theirs, and CLEAR_BUSY falls once the core is back, so
software repeats STATE_CLEAR. The bus reset clears the counters at once.

Configuration and APPLY
~~~~~~~~~~~~~~~~~~~~~~~

BAND_OFFSET0..3, PROBE_SEQ, LOOP_GAIN and BAND_ENABLE are staged registers: writing them
changes nothing in the core. Writing APPLY copies them into the applied copy in
``ahb_regs`` and sends that copy to the core, where it becomes active at the next
frame marker. APPLY_BUSY is 1 until the core has acknowledged the transfer. A
second APPLY or STATE_CLEAR while APPLY_BUSY is 1 inserts wait states until it
is 0, and from revision 0x02 answers ERROR if it is still 1 after 512 hclk
cycles (see Waits on the core). Staged registers can be written at any time, because the transfer carries
the applied copy, not the staged registers.

If the new configuration changes an offset or PROBE_SEQ, the marker where it
becomes active starts a new segment. A change of LOOP_GAIN or BAND_ENABLE alone
takes effect at that marker without a flush. Each fusion loop uses the LOOP_GAIN
that is active when the loop starts, so the last bins of the previous pulse,
when they are fused after the marker, take the new value. Fusion takes
BAND_ENABLE for a whole pulse: every bin of pulse f uses the value that became
active at pulse f's marker, even when bin 0 of pulse f is fused after the next
marker. Release 1.0 has no BAND_ENABLE, and its address answers ERROR there.

STATE_CLEAR writes q_k = (64, 0), p = 0 and A = 0 into all B state words in
about 520 core cycles, flushes, and sets CLEAR_BUSY until it is done. In
``nueces_csc_long`` each state RAM is two banks of 512 words, and STATE_CLEAR
writes both banks at once, so it takes the same time in both parts. Software
normally writes the configuration, APPLY, STATE_CLEAR and then RUN = 1.

RAM windows
-----------

The RAMs can be read and written through address windows. A window access waits
(``ahb_hreadyout`` low) until the core has served it, which takes a few core
cycles. It answers ERROR at once while the core is in reset or the window is
closed for a core stop, and ERROR after 512 hclk cycles if the core has not
answered (see Waits on the core). After a time-out the window answers ERROR
until the core has answered the abandoned access or a bus reset has cleared
it. The abandoned access still runs, so an abandoned write lands when the core
answers it, unless a bus reset drops it first. A core reset does not drop it
(Where requests meet).

The windows of ``nueces_csc`` (part 0x01, the map of every 2.x part) hold 512
words each:

=============== ================= ====== ==========================================================
address         window            access word
=============== ================= ====== ==========================================================
0x1000 + 0x400k replica RAM k     RW     0x1000 + 0x400k + 4w: word w, data in bits 15:0
0x2000 + 0x800k trace RAM k       RO     0x2000 + 0x800k + 4n: bin n, I in 31:16, Q in 15:0
0x4000          state_lo          RW     0x4000 + 8n: bits 31:0 of word n, 0x4004 + 8n: bits 63:32
0x5000          state_hi          RW     0x5000 + 8n: bits 31:0 of word n, 0x5004 + 8n: bits 63:32
=============== ================= ====== ==========================================================

The trace and state windows of ``nueces_csc_long`` (part 0x02) hold 1,024 words
each, so they move. The map ends at 0x9FFF (40 KB of the 64 KB that
``ahb_haddr`` covers):

================ ================= ====== ==========================================================
address          window            access word
================ ================= ====== ==========================================================
0x1000 + 0x400k  replica RAM k     RW     as in ``nueces_csc``
0x2000 + 0x1000k trace RAM k       RO     0x2000 + 0x1000k + 4n: bin n, I in 31:16, Q in 15:0
0x6000           state_lo          RW     0x6000 + 8n: bits 31:0 of word n, 0x6004 + 8n: bits 63:32
0x8000           state_hi          RW     0x8000 + 8n: bits 31:0 of word n, 0x8004 + 8n: bits 63:32
================ ================= ====== ==========================================================

In both parts an address in 0x0000 to 0x0FFF that names no register, and every
address above the last window (0x6000 and up in ``nueces_csc``, 0xA000 and up
in ``nueces_csc_long``), answers ERROR at once, like a bad size or alignment,
and sets no CORE_TIMEOUT.

A state word is written whole. A write to the low half (+0) is held in
``ahb_regs`` and completes without wait states, and the write to the high half
(+4) waits on the core and writes both halves to the RAM. One held low half
serves both state windows and every word, so a high-half write takes the low
half last written to either window at any address (0 after a bus reset). A
low-half write answers ERROR at once where any window access does, and is then
not held. Each read returns one half of a fresh read of the word.

Waits on the core
-----------------

Two kinds of access wait on the core: a window access, and from revision 0x02
a COMMAND write with APPLY or STATE_CLEAR set that arrives while APPLY_BUSY is
1. In normal operation the core answers within a few core cycles, and a stop
with the drain handshake closes the window only once every transfer is done.
A core_clk that stops without the handshake, which is a fault of the chip's
controller, would hold the bus. Both waits are therefore bounded by one 9-bit
counter of hclk cycles, so no access can hold the bus while core_clk is
stopped.

=============== ========================================= =============================================
access          counted cycles                            after 512 cycles without an answer
=============== ========================================= =============================================
window access   from the cycle after the first wait state  ERROR (two cycles), the access is abandoned
                (513 wait states in all before the ERROR)
COMMAND write   from the first wait state                  ERROR (two cycles), the command is not carried
(0x02)          (512 wait states before the ERROR)         out: no transfer, APPLY_BUSY and CLEAR_BUSY
                                                           unchanged, the staged registers stay staged
=============== ========================================= =============================================

The counter restarts at 0 for every access, so one wait never shortens the
next. The other wait states, those in the first cycles after ``hresetn`` rises,
end within three hclk cycles.

An access that ends in ERROR by a time-out sets IRQ_STATUS bit 3
(CORE_TIMEOUT) in the same hclk edge that starts the ERROR response, and
``irq`` follows one cycle later if IRQ_ENABLE bit 3 is 1. The ERRORs answered
at once (core in reset, window closed for a stop, window blocked behind an
abandoned access, bad address, size or alignment) do not set it, nor does a
window closing that ends a COMMAND write's wait before its 512th cycle. A
window closing does not end a window access that is already waiting. Where the
window closing or the core's answer meets the time-out in the 512th counted
cycle, the outcome is:

================================================ =========================================================
case in the 512th counted cycle                  outcome
================================================ =========================================================
the core answers (window data or transfer done)  The access completes normally (OKAY), bit 3 stays 0.
COMMAND write: window closing, transfer not done ERROR, and bit 3 is set, as for a time-out alone.
COMMAND write: the transfer is done and the      The window closing wins: ERROR, bit 3 set, the command
window closing arrives in the same cycle         is not carried out.
================================================ =========================================================

A core reset never sets CORE_TIMEOUT. It ends a wait in the cycle in which it
reaches the bus side (Where requests meet). That cycle is the first ERROR
cycle and is not counted, even where it would have been the 512th, and even
when the core's answer or the end of the transfer reaches hclk in the same
cycle. An answer or a finished transfer that reaches hclk a cycle earlier
completes the access OKAY.

CORE_TIMEOUT is written like bits 0 to 2: a write of 1 clears it, and a set in
the same cycle as the clearing write wins. A time-out and a register write can
never meet in one cycle, though, because a register write acts in the cycle
that completes its data phase, a time-out ends a wait of another access, and
the slave serves one transfer at a time. The first transfer after the ERROR can
therefore read or clear the bit. CORE_TIMEOUT and IRQ_ENABLE bit 3 are hclk
registers cleared by the bus reset alone, like bits 0 to 2. A core reset leaves
them as they are.

A part of revision 0x01 (releases 1.1 to 2.2) bounds only the window access: a
COMMAND write behind a pending transfer waits until the transfer is done,
without limit. Bit 3 of IRQ_STATUS and IRQ_ENABLE reads 0 there, and writes to
it are ignored. Software tells the two apart by the revision field of ID.

A lost core_clk with no access in progress is still not seen by the bus side:
it shows up only as a time-out of the next window access or waiting COMMAND
write.

From revision 0x03 the bus side takes the core as out of reset only once the
core has left reset in its own clock. The core raises a flag on the third
core_clk edge after its reset synchronizer releases, and the windows, APPLY and
STATE_CLEAR open when that flag has passed a two-stage synchronizer into hclk.
When the reset met a window access, the core first serves that access and
raises the flag once its window side has then been idle for three core_clk
cycles, so the answer has reached hclk by then and the window is free. Until
then they answer ERROR at once, like during the core reset itself, and set no
CORE_TIMEOUT. With core_clk running at the nominal clocks of either grade they
open at most 6 hclk cycles after ``core_rst_n`` rises, or at most 13 hclk
cycles when the reset met a window access (the specification, Registers and
waits on the core, derives both). A core reset during a stop,
with core_clk stopped, therefore keeps them closed until core_clk runs again:
each window access, APPLY or STATE_CLEAR in that time answers ERROR at once and
has no effect, and STATUS shows CORE_READY = 0.

The flag rises only once the stop request has passed the core's synchronizer
after the reset, and only while no stop is requested. When core_clk runs
again after a core reset during a stop with ``core_stop_req`` still high, the
core takes the request as a new stop, and the windows stay closed through it:
they open once the controller has lowered ``core_stop_req`` and the core runs.

A part of revision 0x02 (release 2.3) opens them on the fourth hclk edge after
``core_rst_n`` rises even when core_clk is stopped. A core reset during a stop
there ends in time-outs. The bus side starts its configuration transfer to
the core by itself when it sees the core leave reset, so APPLY_BUSY reads 1
without an APPLY, and a window access, an APPLY or a STATE_CLEAR waits and ends
by the time-out, each setting CORE_TIMEOUT.
Software for such parts waits for STATUS.CORE_READY before it uses the windows
or APPLY after a core reset during a stop.

Every wait on the core ends long before the time-out in normal operation,
because none of them grows with the bin count. A trace or state window access
behind the loop waits at most one loop (8 core cycles), a replica window
access behind a correlator's reads at most TAPS core cycles (16 with 16 taps),
a COMMAND write behind a pending transfer waits for one transfer, and
STATE_CLEAR takes about 520 core cycles (260 hclk cycles) in both parts,
because the long part clears both banks of a state RAM at once. The replica
window's bound holds at every tap count from 8 to 16, also while the core
works off a backlog of samples after a stop withdrawn before its acknowledge
and with an adc_clk up to 7% fast. The derivation for each wait and each part
is in the specification (Waits against the time-out).

Where requests meet
-------------------

================================================ =========================================================
case                                             outcome
================================================ =========================================================
replica window write against the correlator      The write takes effect for reads after it; which output
                                                 uses the new tap is free. Change only probe sets that
                                                 are not in use, or the affected pulses are undefined.
replica window read against the correlator       Served in a free cycle, which comes at least once a slot,
                                                 or in a run of them once a pair of slots from 14 taps.
                                                 The order is free and the data is correct.
trace window read against fusion                 Served in a cycle when fusion does not read and did not
                                                 read in the cycle before. The data is the trace word at
                                                 the time of the read.
trace window read against a port A write         If port A writes the same address in that cycle, the
of the same address                              read is deferred by one cycle and returns the new word.
state window access against the loop             Served only between loops. A write lands after the
                                                 previous loop's write-back and before the next loop's
                                                 read, so that loop uses the written value.
state window access against STATE_CLEAR          The order is free. An access that reaches fusion before
                                                 the sweep begins is served first and the sweep waits for
                                                 it, so a write is then cleared. One that arrives later
                                                 waits for the end of the sweep. Software writes state
                                                 words after CLEAR_BUSY has fallen.
APPLY against a staged register write            Free: the transfer carries the applied copy, so a
                                                 staged write before or after APPLY is never torn.
APPLY or STATE_CLEAR while APPLY_BUSY            Wait states until the previous transfer is done, and
                                                 from revision 0x02 at most 512 (see Waits on the core).
APPLY against a frame marker                     An APPLY whose data phase ends more than 1 us before the
                                                 adc_clk edge that samples ``adc_frame`` takes effect at
                                                 that marker, and one that ends more than 1 us after it
                                                 at the next marker. Within 1 us either side, which of
                                                 the two markers is free, because the marker passes the
                                                 FIFO and the slot spacing while the transfer crosses
                                                 into core_clk.
APPLY against an adc reset                       The reset ends the segment, and an APPLY waiting for a
                                                 marker becomes active whole, at the marker that the
                                                 core takes as the reset reaches it or when the segment
                                                 ends. It is never lost or applied in part.
``CTRL.RUN`` set to 1, or STATE_CLEAR, against   The segment that follows starts at a marker sampled up
a frame marker                                   to 1 us before the data phase of the write ends if that
                                                 marker is still in the FIFO, as for APPLY, and otherwise
                                                 at the first marker sampled after it, also during the
                                                 STATE_CLEAR sweep.
APPLY or window access during a core stop        ERROR at once, from the stop request until the restart.
                                                 A core reset during the stop keeps them closed until
                                                 core_clk runs again (revision 0x03, see Waits on the
                                                 core).
COMMAND write waiting behind a transfer when     OKAY if the transfer it waits behind is done before the
the window closes for a stop                     closing reaches the bus side (WINDOW_CLOSED rises), and
                                                 ERROR if not, also when both come in the same hclk
                                                 cycle. The command is carried out exactly when it
                                                 answers OKAY, and the drain waits for its transfer.
APPLY, STATE_CLEAR or window access during a     ERROR at once for an access whose address phase is
core reset                                       taken after the first hclk rise after ``core_rst_n``
                                                 falls, until the windows open again after the reset
                                                 (see Waits on the core). An APPLY or STATE_CLEAR taken
                                                 at that rise answers OKAY and is carried out once the
                                                 core has left reset. A window access taken at that rise
                                                 answers ERROR after one wait state, as a core reset
                                                 during a window access (below), except the low half of
                                                 a state write, which is held with no wait state as at
                                                 any other time.
any access in the first cycles after             Wait states until the register file is out of reset,
``hresetn`` rises                                then completed normally.
core reset during a window access, or during a   The access answers ERROR. Its first ERROR cycle starts
COMMAND write that waits behind a transfer       at the first hclk rise after ``core_rst_n`` falls
                                                 (``ahb_hreadyout`` is already low and ``ahb_hresp``
                                                 rises), or one cycle later when that rise starts the
                                                 access's first wait state. The COMMAND write is not
                                                 carried out. The window request stays pending and the
                                                 core serves it once it has left reset, so an abandoned
                                                 write lands then, whole. The windows open only after
                                                 that, so a window is free once CORE_READY is 1. A RAM
                                                 write that the reset meets on its way into the RAM
                                                 lands whole at its own address or not at all.
core reset while a configuration transfer is     The transfer is carried out once the core has left
pending (APPLY_BUSY)                             reset, so an APPLY or STATE_CLEAR answered OKAY is never
                                                 lost before the core has taken it. APPLY_BUSY stays 1
                                                 until then.
core reset during a STATE_CLEAR sweep            The sweep ends at the reset and is not resumed. The
                                                 state words that it has reached hold the clear value
                                                 and the others keep theirs. CLEAR_BUSY falls once the
                                                 core is back, so software repeats STATE_CLEAR. If it
                                                 does not, a segment run with RUN = 1 uses the partly
                                                 cleared state.
bus reset during a window access                 The core side drops the request unless it has already
                                                 taken it, and a write that it has taken lands whole.
                                                 The held low half of a state write is 0 afterwards.
bus reset during a configuration transfer        The core either loads the whole applied copy or drops
                                                 the transfer, and it keeps running on its active
                                                 configuration.
``core_stop_req`` during an APPLY transfer        The transfer completes before ``core_stop_ack`` rises.
``core_stop_req`` withdrawn before               The stop is abandoned and ``core_stop_ack`` stays low.
``core_stop_ack`` rises                          The segment goes on without a flush, so no word is lost
                                                 or repeated, and a word is offered again within 100
                                                 core_clk cycles of the fall. FLUSH_COUNT advances only
                                                 if samples were lost (request held over 0.25 us). If
                                                 the fall meets the acknowledge, ``core_stop_ack`` rises
                                                 and falls within eight core_clk cycles of the fall and
                                                 the core restarts as after a stop (one flush, output
                                                 before the second frame marker).
APPLY or window access during a withdrawn stop   ERROR at once while the window is closed, from the
                                                 request until at most eight hclk cycles after its
                                                 fall. A refused write, read or APPLY has no effect and
                                                 is not retried (APPLY_BUSY stays 0, the staged
                                                 registers stay staged), so software repeats it. An
                                                 access or APPLY transfer already under way when the
                                                 request rises completes normally.
``core_stop_req`` raised again before            The restart completes first: ``core_stop_ack`` falls
``core_stop_ack`` falls                          and the core flushes. The request is then taken as a
                                                 new stop, and ``core_stop_ack`` rises again after its
                                                 drain. FLUSH_COUNT counts one flush for the two stops.
================================================ =========================================================

Limits for software
-------------------

* A ``fus_ready`` stall of up to B - 271 slots (241 slots or about 30 us in
  ``nueces_csc``, 753 slots or about 94 us in ``nueces_csc_long``) loses
  nothing at any offsets, and up to B - (max offset - min offset) - 16 slots in
  general. Stalls add up. After a stall of S slots fusion lags up to S bins
  behind the bands and gains one bin a slot while ``fus_ready`` stays high, so
  it needs S slots to catch up, and the lag left when the next stall begins
  counts against that stall's limit.
* A probe set's replica words must be written before a pulse that uses it.
* ``BAND_OFFSET`` values are 0 to 255 band samples.
