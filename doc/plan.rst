Nueces-CSC specification
========================

Nueces-CSC is the chirp-sliced multiband correlator of the interrogator. It takes
the coherent receiver's I/Q samples, splits them into four probe bands,
compresses each band against its chirp slice, realigns the bands by their launch
offsets and sums them coherently into one range profile of B bins per probe
pulse. It is one flat block on IHP SG13G2 at 120 MHz, built as two parts from
the same sources, ``nueces_csc`` with B = 512 bins and ten SRAMs and
``nueces_csc_long`` with B = 1,024 bins and twelve SRAMs for fibers up to
12.8 km (Long-fiber part). The ports and registers are specified in the
Nueces-CSC interface specification. This document gives the function bit by
bit, the schedule, the clocks and resets, and the floorplan. Where a figure
depends on the part, it is written with B or given for ``nueces_csc``, and the
long part's figures are in its own chapter.

.. contents::
   :local:
   :depth: 1

Data flow
---------

A frame is one probe pulse of 4B samples (2,048 in ``nueces_csc``). It starts
at the sample that carries ``adc_frame``. Four samples make one slot, so a
frame has B slots, and every slot gives one sample in each band and, once the
pipeline is full, one fused bin.

=========== ================ ========== =====================================================
step        unit             clock      work per slot
=========== ================ ========== =====================================================
capture     ``adc_capture``  adc_clk    registers the pins, writes one FIFO word per sample
FIFO        ``adc_fifo``     both       16 words of 26 bits (gap, frame, I, Q), Gray pointers
channelizer ``chan``         core_clk   polyphase filter, 6 taps a branch, 4-point DFT
correlator  ``corr`` (x4)    core_clk   TAPS complex taps against the band's replica slice
realign     in ``corr``      core_clk   band k writes bin n at address n of its trace RAM
fusion      ``fuse``         core_clk   rotates, sums, updates the alignment state
output      ``out_stream``   core_clk   8-word skid FIFO onto ``fus_*``
registers   ``ahb_regs``     hclk       AHB-Lite slave, register file, RAM windows
clocks      ``clkctl``,      core_clk   stop handshake, root gate, valid mask, adc_clk loss
            ``clk_monitor``  (ungated)
=========== ================ ========== =====================================================

The block is a continuous stream processor. Filter and correlator histories run
across frame boundaries, because the returns of one pulse spill into the next
frame. We call an unbroken run of frames a segment. A segment starts at a frame
marker with all histories at zero and ends at the next discontinuity.

Discontinuities
~~~~~~~~~~~~~~~

Any of the following ends the segment. All histories are cleared (a flush), the
pulse in progress is abandoned and the core waits for a frame marker.

* a FIFO word with the gap flag (the first word after any adc-side reset, and the
  first word after samples were lost to a full FIFO),
* a reset of the FIFO read side,
* a frame marker at any sample count other than 4B since the previous one, or
  a missing marker at count 4B,
* a restart after a core stop, and a core reset,
* an APPLY whose new configuration changes a band offset or the probe sequence,
  at the marker where it takes effect,
* a STATE_CLEAR command, and a change of ``CTRL.RUN``.

A marker that arrives out of place starts the new segment itself. A gap word
that carries a marker likewise starts the new segment. While ``CTRL.RUN`` is 0
the core reads and discards every FIFO word.

Slots
~~~~~

A slot starts when the FIFO holds at least four words and at least 14 core
cycles have passed since the previous slot started. Every unit finishes its
work for one slot within 14 cycles, so the core keeps up with an adc_clk that is
up to 7% fast and simply waits when it is slow, as long as adc_clk is faster
than a fifth of the core clock (24 MHz at 120 MHz, 26.7 MHz at 133 MHz). With
a longer period the clock-loss monitor never releases its hold after a core
reset (adc_clk loss), so the block takes no sample, and only ADC_HOLD = 1
shows it. At the nominal rates a slot starts every 15 core cycles on average
(3.75 cycles a sample).

Two parts
~~~~~~~~~

The bin count is one constant, ``BINS`` in ``nueces_pkg``. It is 512, or 1,024
when the part define ``NUECES_LONG`` is set, as ``design_long.json`` does.
Everything that counts or addresses bins follows it, and no other file holds a
bin count:

* the frame length of 4 x ``BINS`` samples, against which the channelizer
  checks the markers,
* the bands' write counters and fusion's position, whose low log2(``BINS``)
  bits are the bin and whose bits above give the pulse, with j = f mod 4 and
  the frame parity of Band enable taken from the lowest pulse bits,
* the trace RAM addresses, the state RAM addresses (in the long part the top
  bit chooses the bank) and the STATE_CLEAR sweep, which covers one bank's
  512 addresses in both parts,
* the bin of ``fus_last``, the overwrite rule's drop to the next pulse and the
  pulse count,
* the window decode in ``ahb_regs`` (interface, RAM windows), ``BIN_COUNT``
  and the part code in ``ID`` (Registers and waits on the core).

A part is therefore chosen in one place, and the other constants of the
package (TAPS, DELAY, the slot spacing) are the same in both parts.

In a segment, slots are numbered from t = 0, which is the slot whose first
sample x[0] carries the frame marker. Slot t holds the samples x[4t] to x[4t+3].

Channelizer
-----------

The channelizer is a critically sampled polyphase filter bank. The prototype
low-pass filter h[m], m = 0 to 23, has 16-bit coefficients (Q15, DC gain 1.0):

=== ====== === ====== === ====== === ======
m   h[m]   m   h[m]   m   h[m]   m   h[m]
=== ====== === ====== === ====== === ======
0   28     6   -999   12  7930   18  -660
1   89     7   -614   13  6165   19  -174
2   149    8   916    14  3449   20  106
3   106    9   3449   15  916    21  149
4   -174   10  6165   16  -614   22  89
5   -660   11  7930   17  -999   23  28
=== ====== === ====== === ====== === ======

Note that h[23] is 28 and the table is symmetric (h[m] = h[23-m]). The values
are a Hamming-windowed sinc with its cut-off at one eighth of the sample rate,
scaled to a sum of 32768 and rounded.

Branch p (0 to 3) takes every fourth sample, newest first:
u_p[t] = x[4t + 3 - p]. Each branch is a six-tap FIR with the coefficients
h[4j + p]::

    acc_p[t] = sum over j = 0..5 of  h[4j + p] * u_p[t - j]

The products are exact (12 x 16 bits, real coefficient times complex sample) and
the sums are exact. Samples before slot 0 of the segment are zero. The 4-point
DFT then forms the bands without multipliers::

    B_k[t] = sum over p = 0..3 of  (-j)^(k*p) * acc_p[t]

so that B_k is the prototype filter shifted to -k/4 of the sample rate and
decimated by four. Band 0 is centred on DC, band 1 on -fs/4, band 2 on fs/2 and
band 3 on +fs/4. Multiplying by -j maps (a, b) to (b, -a).

The band sample is b_k[t] = B_k[t] >>> 13 for I and Q separately (arithmetic
shift, rounding towards minus infinity). It never overflows 16 bits, because the
sum of \|h[m]\| is 42558, so \|B_k\| is at most 42558 x 2048 and \|b_k\| at most 10640.

The channelizer's delay in band samples is D_chan = 3 (the prototype's group
delay of 11.5 samples, rounded to slots).

Budget: four real 12x16 multipliers work 12 cycles a slot (48 real products).
Each multiplier is cut at bit 7 of its coefficient: the two half products are
registered and added in the next cycle (``product_q``), and branches 2 and 3
also register their negated sum, so the butterflies only add. The band samples
are therefore ready one cycle later than the multipliers' last product.

Correlator and realignment
--------------------------

Each band k has a replica RAM (``u_replica_k``, 256 x 16) with sixteen probe
sets of sixteen taps. Word 16s + i holds tap i of probe set s, with the 8-bit
signed I in bits 15:8 and Q in bits 7:0. The correlator uses the first TAPS taps
(parameter, 8 to 16). The correlator output is::

    y_k[t] = sum over i = 0..TAPS-1 of  conj(c_k,s[i]) * b_k[t - TAPS + 1 + i]

where s is the probe set of the pulse to which slot t belongs (below). The
complex product is (bI*cI + bQ*cQ, bQ*cI - bI*cQ), exact, and the sum is exact.
The trace word is w = sat16(y >>> 9) for I and Q separately, where sat16 clips
to -32768..32767. The trace RAM stores I in bits 31:16 and Q in bits 15:0.

Launch point and bins
~~~~~~~~~~~~~~~~~~~~~

A return from bin n of the pulse launched in band k appears at the correlator
output DELAY = TAPS - 1 + D_chan = TAPS + 2 band samples after the band's launch
point. Pulse f of a segment is launched in band k at slot Bf + OFF_k, where
OFF_k is ``BAND_OFFSET[k]`` (0 to 255). So band k writes bin n of pulse f from
slot::

    t = B f + OFF_k + DELAY + n,     n = 0 .. B - 1

into address n of its trace RAM (``u_trace_k``). After its first launch point a
band writes one bin every slot. Before it (t < OFF_k + DELAY) the band writes
nothing. The example below is for ``nueces_csc``, TAPS = 12 (DELAY = 14) and
offsets 0, 40, 80 and 120. In ``nueces_csc_long`` bin 1,023 of pulse 0 is
written 512 slots later than bin 511 here:

==== ======================= ============================
band first write (pulse 0)   pulse 0, bin 511 written at
==== ======================= ============================
0    t = 14                  t = 525
1    t = 54                  t = 565
2    t = 94                  t = 605
3    t = 134                 t = 645
==== ======================= ============================

Probe sets
~~~~~~~~~~

``PROBE_SEQ`` gives SET_FIRST and SET_LAST. Pulse f of a segment uses probe set
s(f) = SET_FIRST + (f mod (SET_LAST - SET_FIRST + 1)). If SET_LAST is below
SET_FIRST, every pulse uses SET_FIRST. All bands use the same set number for the
same pulse, each with its own slice. The set switches at the slot where the band
starts bin 0 of the next pulse.

Budget: one complex multiply-accumulate per band (16-bit data times 8-bit
coefficient), one tap a cycle. A single MAC is built up to 13 taps, so that
its reads leave at least one cycle of the shortest slot (14 cycles) free for a
replica window access. The four real 16x8 products are cut at the
coefficient's nibble and their halves registered (``u_parts``); the next cycle
forms the complex product, which the accumulator loads or adds with the
first-term flag registered beside it. From 14 taps a second MAC computes the
next output from the same coefficient read, so outputs come in pairs and the
replica RAM is read TAPS times in two slots. The
pair phase follows OFF_k mod 2, so a pair never straddles a launch point. The
output is the same in both schemes.

Fusion and the alignment loop
-----------------------------

The fused bin is referenced to the fused value of the same bin one pulse
earlier, so no single band is the phase reference and a fade in any one band
leaves the others aligned. Two RAMs of B words of 64 bits hold the alignment
state for each bin n (in ``nueces_csc_long`` each is two banks of 512 words,
see Long-fiber part):

============== ======== ================================================================
RAM            bits     content
============== ======== ================================================================
``u_state_lo`` 63:48    q0 (I 63:56, Q 55:48), then q1 47:32, q2 31:16, q3 15:0
``u_state_hi`` 63:32    p, the previous fused value (I 63:48, Q 47:32), 16-bit signed
``u_state_hi`` 31:0     A, the smoothed fused amplitude, unsigned, 16 fraction bits
============== ======== ================================================================

The phasors q_k are 8-bit signed I and Q with 64 meaning 1.0. ``STATE_CLEAR``
writes q_k = (64, 0), p = 0 and A = 0 to all B words.

Bin n of pulse f is fused once every band has written it. With b_k the four
trace words of bin n (16-bit I and Q), q_k, p and A read from the state RAMs,
j = f mod 4 and E the band set of the pulse (see Band enable below; all four
bands unless software has left some out), the loop computes:

1. Rotation. If every q_k of a band in E is (0, 0), every band uses (64, 0)
   instead. r_k = (b_k * conj(q_k)) >>> 6, exact product, each component
   shifted, for k in E, and r_k = 0 for a band outside E.
2. Sum. f_sum = r_0 + r_1 + r_2 + r_3 (21 bits). The fused value is
   F = sat16(f_sum >>> 1) for I and Q.
3. Estimate. c = b_j * conj(p), exact (33 bits). L = max(\|pI\|, \|pQ\|) as an
   unsigned 16-bit number, msb(L) the index of its leading one, and the shift
   s = 2 msb(L) - 6, from -6 to 24. The estimate is c_n = sat8(c >>> s) for I
   and Q, where a negative s shifts left and sat8 clips to -128..127.
4. Phasor update. If p is (0, 0), or band j is not in E, all q_k are
   unchanged. Otherwise q_j' = q_j + ((c_n - q_j) >>> ALPHA) for I and Q, and
   the other phasors are unchanged. The result stays within -128..127 because
   it lies between q_j and c_n.
5. Amplitude. a = max(\|FI\|, \|FQ\|) + (min(\|FI\|, \|FQ\|) >> 1), a 17-bit unsigned
   number, and A' = A + ((a * 65536 - A) >>> BETA), the difference taken as a
   34-bit signed number.
6. Write-back. p' = F, except when F is (0, 0) and a band in E has a non-zero
   trace word. Then p' is the trace word b_m of the lowest such band m. q' and
   A' are written to bin n.

The fused output word is F (I in bits 31:16, Q in 15:0), with ``fus_first`` on
bin 0 and ``fus_last`` on bin B - 1.

Band enable
~~~~~~~~~~~

A probe laser can fail, or a band can be jammed, and software then leaves that
band out of the fused profile with the staged register BAND_ENABLE (one bit a
band, reset 0xF, added in release 1.1). APPLY copies it with the other staged
registers, and it becomes active at the next frame marker. It is not an
offset or the probe sequence, so a change of BAND_ENABLE alone starts no new
segment.

Fusion applies one band set E to a whole pulse. When it starts bin 0 of pulse f,
it latches the BAND_ENABLE value that became active at pulse f's marker, and
every bin of that pulse uses it. Bin 0 of pulse f can start after marker f + 1
when ``fus_ready`` has stalled, so the channelizer keeps the value that was
active before the last marker and the parity of the segment's frame count (0
from the segment's first marker, toggled at every later one), and fusion takes
the older value when that parity no longer equals the parity of f. Bin 0 of
pulse f always starts, or is dropped, before marker f + 2 (see the overwrite
rule below), so two values are enough. A change at APPLY therefore never splits a
pulse.

A band outside E keeps running its channelizer branch, correlator and trace
RAM, and its trace window still reads, but it adds nothing to F, and its
phasor q_k is neither used nor updated. The rest follows from the steps above:

* F is not rescaled. The phasors of the remaining bands were normalized to the
  energy of all four, so F drops at once (by 2.5 dB when one of four equal
  bands is left out). Because p is now the fused value of the bands in E, the
  estimate pulls their phasors up over the next pulses, towards the
  maximum-ratio sum of the bands in E (ideally 1.2 dB below the four-band sum
  in that example). The leading-one estimate leaves F within a factor of about
  1.4 of that, so in the example F can settle anywhere from about 3 dB below to
  slightly above the four-band value, depending on the amplitude.
* In a pulse with j = f mod 4 on a band outside E, no phasor moves, while p and
  A are written as usual.
* The all-zero rule looks at the bands in E only. When every band in E holds
  (0, 0), the bands in E are summed unrotated. A disabled band whose phasor is
  (0, 0) does not trigger the rule, and a disabled band with a non-zero phasor
  does not prevent it.
* With E empty (BAND_ENABLE = 0), every fused word is 0. The pulse is still
  emitted with ``fus_first`` and ``fus_last`` and counted, p' = 0 is written,
  A decays towards 0 and no phasor moves. After a band is enabled again, the
  first pulse seeds p, as after a dark period.

Why it converges
~~~~~~~~~~~~~~~~

Let band k see g_k u at some bin, with a common signal u and a channel gain g_k,
and let G be the sum of \|g_k\|^2. The shift s makes c_n about 64 b_j conj(p) /
\|p\|^2 for every non-zero p, faint bins included, so the phasors settle at q_k = 64 g_k / sqrt(G) up to a factor of two
from the leading-one estimate. Then r_k is \|g_k\|^2 u / sqrt(G), the sum is a
maximum-ratio combination, and a faded band gets a small phasor and adds little.
The shift is common to the bin, so the bands keep their relative weights.

Three rules keep the loop from locking at zero. While p is zero (after
STATE_CLEAR, or after a dark pulse) the phasors are left alone. When all
stored phasors of the enabled bands are zero, those bands are summed
unrotated. And when the rotated sum of a lit bin truncates to (0, 0), p is
seeded with a trace word instead. For example, a faint bin with trace words
(-2, 2), (3, -5), (-2, 0) and (5, 6) whose phasors have not yet turned to its
bands can sum to F = (0, 0). It stores p' = (-2, 2), the next pulse moves a
phasor towards its band, and F leaves zero as the phasors align. A dark period
therefore leaves the phasors where they were, light that returns after any
dark period seeds p again in one pulse, and p is zero only while every enabled
band of the bin is dark.

Schedule
~~~~~~~~

A loop is launched in cycle r-2 with a read of the four trace RAMs at the bin
and waits in stage 0 during r-1. In cycle r (stage 1) it reads both state
RAMs. A wrapper takes a request at the end of its cycle and the macro acts at
the end of the next, so the state words are valid in r+3. Port B of a trace RAM
is too slow for one cycle at 7.5 ns (Speed grade at 133 MHz), so ``sram_trace``
loads its read data on the second edge after the macro acts, and the trace
words are valid in r+2, four cycles after their request. They are registered in
``fuse`` at the end of that cycle (stage 3). The state words are used straight
from the wrappers' read-data registers, which hold them until the next state
read.

Cycle r+3 (stage 4) holds all the multipliers: four 16x8 complex rotations,
one per band, and the eight partial products of the 16x16 complex estimate,
each registered alone. It also registers msb(L), the index from which the
estimate's shift follows, the all-zero flag once for each band and term, and
the amplitude shifted by BETA with its round bit. Cycle r+4 (stage 5) sums the
rotations in pairs and adds up the estimate c. It takes c six places up and
shifts {c, 6'b0} right by 2 msb(L), which is c >>> s with a negative s scaling
left, and keeps the low byte. Beside the shifter it tests for every msb(L)
whether the result fits eight bits, which holds when c >>> (2 msb(L) + 1) is
all sign bits. Stage 5 also finds the lowest lit band for the seed of p and
forms the amplitude's kept part. Cycle r+5 (stage 6) forms the fused value,
its magnitudes and their order, saturates the estimate with the test for its
msb(L) and updates the phasor. It registers the seed select too, the lowest
lit band when F is (0, 0) and none otherwise. Cycle r+6 (stage 7) forms the
amplitude and p', which is F or the selected band's trace word, and writes the
state word back, six cycles after the state read.

The next loop may be launched in r+5, while this one is in stage 6, so its
state read comes at r+7 at the earliest. A loop therefore takes seven cycles
and fusion can fuse two bins a slot while it catches up. A loop launched during
stage 6 of the last one needs room for two words in the output FIFO, because
the last word is not counted there yet. The bin, band j, ALPHA and BETA of a
launched loop are taken together when it is launched and move into the loop's
registers only in stage 0, because the last loop still writes back with its
own. Each loop therefore runs on the LOOP_GAIN that was active at its launch,
both ALPHA and BETA, whatever APPLY makes active while it is in flight. RAM
window accesses to the state RAMs are served only between loops, so a window
write lands after the loop's write-back. Port B of a trace RAM never starts
reads in two successive cycles: a trace window read waits until two cycles
after a loop's trace read, and no loop is launched in the cycle after a window read. ``sram_trace`` asserts this
in simulation, together with the load of its read data on the second edge.

Fusion timing and the overwrite rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each band keeps a write counter of pulse and bin. Fusion reads bin n of pulse f
only when every band's counter has passed it. It must read it before any band
writes bin n of pulse f+1, which is at slot B(f+1) + OFF_k + DELAY + n. The
window is therefore W = B - (max OFF - min OFF) slots, at least B - 255 (257 in
``nueces_csc``, 769 in ``nueces_csc_long``). Fusion
checks its position against every band's counter. As soon as any band is about
to write the next pulse's bin at fusion's next unread address, the rest of pulse
f is dropped: its remaining bins are neither emitted nor written back,
``DROP_COUNT`` counts one, and fusion moves to bin 0 of pulse f+1.

A pulse is fused only if every band processed it from its own launch point in
one segment. At a discontinuity the pulse in progress is abandoned in the same
way but counted in ``FLUSH_COUNT`` only. Every bin that enters the output FIFO
has had its state written back, and no other bin has. How many bins of an
abandoned pulse were emitted depends on timing.

Back-pressure
~~~~~~~~~~~~~

When the output FIFO is full, fusion stalls and falls behind the band writers.
It fuses two bins a slot afterwards, so it catches up in as many slots as the
stall lasted. A stall of ``fus_ready`` of S slots is absorbed without loss when
S + 16 is at most W. In ``nueces_csc`` that is 241 slots (about 30 us) at the
worst offsets and 496 slots (62 us) with equal offsets, in general B - 271 and
B - 16 slots. A longer stall drops the pulse as above.

Memories
--------

======================== ================================= ===================================================
instances                macro                             use per slot
======================== ================================= ===================================================
``u_replica_0`` .. ``3`` RM_IHPSG13_1P_256x16_c2_bm_bist   TAPS reads by the correlator, window in free cycles
``u_trace_0`` .. ``3``   RM_IHPSG13_2P_512x32_c2_bm_bist   port A one write, port B fusion reads and window reads
``u_state_lo``, ``_hi``  RM_IHPSG13_1P_512x64_c2_bm_bist   one read and one write a loop, window between loops
======================== ================================= ===================================================

These are the macros of ``nueces_csc``. The long part has 1,024-word trace
RAMs and two banks of the same state macro in each state RAM (Memories of the
long part).

Every macro stands behind a wrapper (``sram_replica``, ``sram_trace``,
``sram_state``) that registers its inputs and its outputs. A request in cycle c
is captured at the end of c, the macro acts at the end of c+1 and the read data
is valid in cycle c+3, or in c+4 on port B of a trace RAM (Schedule). BIST inputs are tied inactive, ``A_DLY`` and ``B_DLY``
are tied to 1, and every write is a whole word, so the bit masks are tied high
(an AHB write of a 64-bit state word is staged until its second half arrives).

The enable registers at the RAM inputs take a synchronous clear from the
synchronized reset, and the address and data registers take no reset at all.
That synchronized reset asserts asynchronously, so clearing address bits could
tear an address near a clock edge while the write enable still captures a 1.
The address and data registers load only with a request, and the read data
register with the read-done flop, each through leaf clock gates (see Power).

The request, write select, address and data that a wrapper samples must not
change between two core_clk edges either, or the enables and the clock gate of
the address and data registers could each take a different part of a change.
So every flop that forms them has no reset or takes the core reset as a
synchronous clear, as the loop stages, window issue and sweep flags of
``fuse`` and the read, window and MAC-done flags, tap set and history position
of ``corr`` do. At the first core_clk edge after a core reset asserts, a
wrapper either takes a write request whole or drops it, and at the next edge
its enables have been cleared for a whole period, so nothing that the reset
starts reaches a macro. A write in flight at a core reset therefore lands
whole at its own address or not at all, and a bus reset leaves the RAMs alone,
so neither reset changes a RAM word that it did not write.

The 2P RAM has no conflict handling. A window read on port B of the address that
port A writes in the same cycle is deferred by one cycle. Fusion never reads an
address in the cycle that port A writes it, because the overwrite rule keeps it
at least one bin behind every writer.

Registers and waits on the core
-------------------------------

``ahb_regs`` is the AHB-Lite slave with the register file and the RAM
windows. A register access completes without wait states. A window access, and
a COMMAND write that cannot be taken at once, go to a stall state first,
because the slave decides on the wait in the address phase, before it sees the
data. The register map is in the interface specification.

``ID`` reads 0x4E43 in bits 31:16, the part code in bits 15:8 and the revision
in bits 7:0. The part code follows ``BINS`` (0x01 for 512 bins, 0x02 for
1,024), and the revision comes from the tie cells of ``revision_ties``, so a
metal-only change can move it (Revision bits). Release 3.0 is revision 0x03,
so ``nueces_csc`` reads 0x4E430103 and ``nueces_csc_long`` 0x4E430203.
``BIN_COUNT`` (0x0024, from revision 0x03) reads ``BINS``, so software can
read the bin count instead of decoding the part code.

Two kinds of access wait on the core: a window access, and a COMMAND write
with APPLY or STATE_CLEAR set that arrives while a configuration transfer is
pending (APPLY_BUSY). In normal operation the core answers within a few core
cycles (Waits against the time-out derives every wait for both parts). A
core_clk that stops without the stop handshake would hold the bus, so one
9-bit counter of hclk cycles bounds both waits:

* It counts in the window phase, from the cycle after the first wait state,
  and in the stall phase of a COMMAND write, from the first wait state. It
  clears in every other cycle, so each access starts from 0.
* A window access still unanswered in its 512th counted cycle ends in ERROR.
  The access is abandoned, and the window answers ERROR until the core has
  answered it or a bus reset has cleared it.
* A COMMAND write still waiting in its 512th counted cycle ends in ERROR and is
  not carried out. No transfer starts, APPLY_BUSY and CLEAR_BUSY stay as they
  were, and the staged registers stay staged.
* A wait that ends in ERROR in its 512th counted cycle sets CORE_TIMEOUT
  (``IRQ_STATUS`` bit 3), whatever else ended it in that cycle. A core reset
  ends a wait in a cycle that is not counted (below), so it sets nothing. Nor
  do the ERRORs answered at once (a bad address, size or alignment, the core
  in reset, the window closed, the window blocked behind an abandoned access).
  ``IRQ_ENABLE`` bit 3 and ``irq`` follow the form of bits 0 to 2, and the bus
  reset alone clears both bits.

Only a COMMAND write can stay in the stall phase that long, since the other
stalls end within a few cycles of the bus reset's release. The outcome where
the core's answer, a core reset or a window closing meets the 512th cycle is
given in the interface (Waits on the core).

The bus side learns of a core reset only from the core's out-of-reset flag,
which crosses into hclk in ``sync_2ff_clear``. The core reset clears the flag
and empties the synchronizer's first stage at once, and the second stage,
which only the bus reset clears, takes the empty stage at the first hclk rise
after ``core_rst_n`` falls. From that rise the core counts as down. An access
whose address phase that rise takes is still decided on the flag as it was
before the rise, as for a core that is up. An APPLY or STATE_CLEAR with no
transfer pending then answers OKAY without a wait state, and its transfer stays
pending across the reset and is carried out once the core has left reset
(Resets). Every access whose address phase comes later answers ERROR at once
until the windows open again (below). For a window access, or a COMMAND write
that waits behind a transfer, the cycle that this rise starts becomes the first
ERROR cycle. ``ahb_hreadyout`` is already low for
the wait, and ``ahb_hresp`` rises through ``abort`` without waiting for the
phase flops. That cycle is not counted. An access whose first wait state
starts at that rise answers ERROR one cycle later, through the phase flops.
Every other hclk flop, the handshake toggles included, takes the bus reset
alone, apart from ``CTRL.RUN`` (Resets), so nothing else on the bus side
changes at the core reset's own time.

The windows, APPLY and STATE_CLEAR open again when the flag has passed the
synchronizer. Until then each of them answers ERROR at once, has no effect and
sets no CORE_TIMEOUT, and STATUS shows CORE_READY = 0. The core raises the flag
on the third core_clk edge after its reset synchronizer releases. The two
extra edges let the stop request pass its own synchronizer in ``clkctl``
first, and the flag rises only while no stop is requested, so a core reset
during a stop keeps the windows closed through the new stop that the request
still high brings, until the controller lowers it. The flag also waits until
the core's window side has been idle for three cycles. A window request that
the reset met stays pending (Resets), the core serves it first, and its answer
therefore reaches hclk no later than the flag, so the window is free when the
windows open.

With core_clk running, and each synchronizer taking up to three edges of its
clock, the reset synchronizer releases within three core_clk edges of the rise
of ``core_rst_n``, the flag rises three edges later, and the bus side sees it
within three hclk edges after that. The windows therefore open at most 6
core_clk and 3 hclk periods after the rise (100 ns at 120 MHz, 95 ns at
133 MHz), within 6 hclk cycles. When the reset met a window access, the core
issues the request four edges after its release (two for ``u_live_sync``, one
to note it, one to issue it), and the RAM's owner answers six edges later (it
registers the request, the RAM access and its read data take four edges, and
the answer toggles), since no slot or loop competes for a RAM right after a
reset. Two more edges empty ``u_live_sync``, and the flag rises after three
idle cycles, on the 16th edge after the release. That is at most 19 core_clk
and 3 hclk periods (208 ns at 120 MHz, 193 ns at 133 MHz), within 13 hclk
cycles.

Releases 1.1 to 2.2 (revision 0x01) bounded only the window access,
and a COMMAND write behind a pending transfer waited without limit. Release
2.3 (revision 0x02) added the COMMAND bound and CORE_TIMEOUT by a metal-only
change of the 2.2 layout (Revision 0x02), and it opened the windows and APPLY
two hclk cycles after ``core_rst_n`` rose, whether core_clk ran or not.
Release 3.0 carries the bound in the sources and adds the wait for the core's
own clock. Release 2.3 is rebuilt from its own commit.

Clocks
------

============ =========================== ========== =======================================
clock        source                      period     reaches
============ =========================== ========== =======================================
core_clk     chip clock pad, east        8.333 ns   everything but capture and registers
adc_clk      forwarded with the samples  31.25 ns   ``adc_capture``, FIFO write side
hclk         fabric, north, never stops  16.667 ns  ``ahb_regs``
scan_clk     south, shift mode only      40 ns      every flop, through a mux at each root
============ =========================== ========== =======================================

Each clock enters through a clock mux (``u_core_clk_mux``, ``u_adc_clk_mux``,
``u_hclk_mux``) that selects scan_clk when ``test_mode`` is 1. The core clock
then passes the root gate ``u_core_root_gate``, which ``clkctl`` opens and
shuts. A second gate cell with its enable tied on, ``u_core_free_gate``, clocks
the ungated sinks (``clkctl``, ``clk_monitor``, the reset synchronizers and the
output valid mask). Both gates sit at the core's register centroid, so the tree
builder balances the two branches and the reset synchronizer releases close to
the root.

The domain crossings are the FIFO's Gray pointers and the adc heartbeat toggle
(two-flop synchronizers), the FIFO data (qualified by the write pointer), the
configuration and RAM-window handshakes between hclk and core_clk (toggle
request and acknowledge, data held stable), the status transfer back to hclk,
``core_stop_req``, the window-closed level and the core's out-of-reset flag
(synchronizers).

Resets
------

======== ===================================== =================================================== =========================== =================
reset    source                                clears                                              releases in                 minimum length
======== ===================================== =================================================== =========================== =================
core     ``core_rst_n``                        core pipeline, FIFO read side, ``clkctl``,          core_clk (ungated), adc_clk 2 core_clk periods
                                               skid FIFO, the core half's delivery, window and     for the heartbeat, hclk for
                                               counter flops, the heartbeat, the out-of-reset      the out-of-reset flag
                                               flag, adc domain (through the adc reset)
adc      ``adc_rst_n``, the core reset, or     capture, FIFO write side, FIFO read side            adc_clk, gated core_clk     2 adc_clk periods
         the clock-loss hold                   (through its own synchronizer)                      for the read side
bus      ``hresetn``                           AHB slave, register file, the request and           hclk, core_clk for the      2 hclk periods
                                               acknowledge toggles of both halves, the counters    core half's toggles
======== ===================================== =================================================== =========================== =================

Every reset asserts asynchronously, with or without a clock, and releases
through a two-flop synchronizer in its own domain. Assertion needs no clock, so
the minimum length only has to exceed the cells' minimum pulse width, and the
two periods leave margin for a testbench that drives it with its clock running
or stopped. A reset may be released at any time after that. A few groups of
flops take their reset as a synchronous clear instead, so that the registers
that sample them never see a change between two edges: the RAM enables and
the flops that form RAM requests (Memories), and the FIFO read side (adc reset
below). They clear at the first edge of their clock. Until then they hold,
and so does every register that samples them, which runs on the same clock.
The ports of the core domain (``fus_valid``, ``core_stop_ack``) come from
flops with an asynchronous reset and fall at once. The AHB address
phase, ``HREADYOUT`` and ``HRESP`` flops take ``hresetn`` directly, and the
slave inserts wait states until the register file has left reset, so a transfer
in the first hclk cycle after ``hresetn`` rises completes correctly. In test
mode the synchronizers are bypassed and the pins drive the reset trees directly.

The request and acknowledge toggles of every handshake between hclk and
core_clk are cleared on both sides by the bus reset alone, which reaches the
core side through its own synchronizer (``u_bus_rst_core_sync``). A bus reset
therefore drops a request that the core has not taken yet, and neither side
sees a stale toggle afterwards. The core reset leaves the toggles as they are
and clears only the core half's flops that act on a request. A request that
the bus side sent before it saw a core reset therefore stays pending and is
served once the core has left reset. A configuration transfer (APPLY or
STATE_CLEAR) is carried out then, and a window request is served although its
access has already ended in ERROR, so an abandoned state write can land then.
CORE_READY rises only after that (Registers and waits on the core). Either
reset clears the event counters. The bus side sees the core reset only through
the core's out-of-reset flag and through ``CTRL.RUN``.

``CTRL.RUN`` has a reset synchronizer of its own in hclk (``u_run_rst_sync``),
whose asynchronous input is ``hresetn`` and ``core_rst_n`` joined. It clears
RUN only while both pins are low together and releases on the second hclk rise
after either of them rises, so either reset alone leaves RUN as it is.

The minimum lengths are those of 2.x in both parts. The core reset clears the
out-of-reset flag in the core and the first stage of its hclk synchronizer
asynchronously, and hclk never stops, so a core reset of two core_clk periods
reaches the bus side with core_clk running or stopped. No reset action depends
on the bin count (the RAMs are kept, not cleared).

What each reset alone does:

* Core reset. The pipeline, the FIFO read side and the skid FIFO are cleared
  (``fus_valid`` is low), the adc side is held in reset, and RAM window
  accesses, APPLY and STATE_CLEAR whose address phase comes after the first
  hclk rise after ``core_rst_n`` falls answer ERROR at once until the core has
  left reset in core_clk. An APPLY or STATE_CLEAR taken at that rise answers
  OKAY and is carried out after the reset (Registers and waits on the core).
  The RAM contents are kept, and a RAM write in flight lands whole or not at
  all (Memories). A core reset ends a STATE_CLEAR sweep that is under way, and
  the sweep is not resumed. The state words that it has reached hold the clear
  value and the others keep theirs, and CLEAR_BUSY falls once the core is
  back, so software repeats STATE_CLEAR. The core's counts are cleared, and the bus side
  keeps its last snapshot of them until the core is back. After release the
  core carries out a transfer or window request still pending from before the
  reset. Unless that was an APPLY, it then asks ``ahb_regs`` for the applied
  configuration (the set that the last APPLY sent, not registers written
  since) and waits for it. It starts a new segment at the next marker.
* adc reset. The capture stage and both FIFO sides are cleared, and the core
  flushes. The capture stage's synchronizer releases at the second adc_clk
  rise after ``adc_rst_n`` rises, its write flag rises at the third, and the
  first word, written at the fourth, holds the sample taken at the third with
  the gap flag. A marker in that word or a later one starts the new segment.
  The heartbeat keeps toggling through the reset, so an adc reset is not taken
  for an adc_clk loss and sets no ADC_LOSS. Registers and RAMs are untouched.
  The FIFO read side and ``fifo_live_q`` clear synchronously, at the first or
  second core_clk edge after the assertion, so the channelizer sees the FIFO
  level, the head word and ``fifo_live_q`` change only at edges. A
  configuration that an APPLY left pending becomes active whole, either at a
  marker taken at that edge or at once when the segment ends. Only the
  read pointer's Gray copy, which goes to the write side alone, clears at
  once, so the write side finds the FIFO empty with core_clk running or
  stopped. The read side's synchronizer runs on the gated core clock, so it
  releases only after the read side has cleared, also when the reset asserts
  during a stop.
* Core reset during a stop, with core_clk stopped. The reset clears
  ``clkctl`` as well, so ``core_stop_ack`` falls at once and the root gate
  opens, which passes no edge while core_clk is stopped. The windows, APPLY
  and STATE_CLEAR stay closed until core_clk runs again and the core has left
  reset, so every access in that time answers ERROR at once, has no effect and
  sets no CORE_TIMEOUT. When the controller runs core_clk again with
  ``core_stop_req`` still high, ``clkctl`` takes the request as a new stop. It
  closes the windows, finds nothing in flight and raises ``core_stop_ack``
  again. Lowering ``core_stop_req`` then restarts the core with a flush, as
  after any stop, and the core fetches its configuration once the windows
  have opened.
* Bus reset. The register file returns to its reset values, but not
  ``CTRL.RUN`` (above). The applied copy, the transfer flags and the held low
  half of a state write have no asynchronous reset, because the core may be
  copying them when ``hresetn`` falls. The bus reset clears them on its third
  hclk edge instead, while the register file is still held, and by then the
  core has dropped a request that it had not taken and finished a delivery
  that it had begun. Their loads are enabled by a FINISH flop of their own
  (``finish_q``), which the reset can only clear, so a bus reset can cut a
  load short but never start one. The held low half therefore reads and acts
  as 0 after a bus reset. The core keeps running on its active configuration,
  and the handshakes restart idle.

adc_clk loss
~~~~~~~~~~~~

A heartbeat toggle flop in the adc domain inverts on every adc_clk rise. It is
reset by the core reset only, so neither ``adc_rst_n`` nor the loss hold stops
it. In ``clk_monitor`` (ungated core clock) it is synchronized, and an edge
arrives every 3 to 5 core cycles. Six core cycles without an edge raise ``adc_hold``,
which asynchronously resets the adc domain and both FIFO sides. Sixteen regular
edges (each within five cycles of the previous) release it. ``adc_hold`` resets
to 1, so after a core reset adc_clk must first show sixteen edges. A pause of one
to three adc_clk edges (11 to 16 core cycles) is caught the same way.

While the root gate is shut for a stop, the monitor keeps counting and judging
heartbeat edges but does not raise the hold. When the gate opens without a
hold, the count of cycles without an edge starts again at zero. This matters
because the synchronizer holds the heartbeat from before a stop with core_clk
stopped, and a count that ran on from there would raise the hold at the
restart although adc_clk runs. With adc_clk running, a stop therefore never
raises the hold, whether core_clk was stopped or not. An adc_clk that is lost
during a stop raises it six core cycles after the gate opens, and ADC_LOSS
reports it then. A hold that a core reset raised during a stop can be released
while core_clk runs before the restart.

core_clk stop
~~~~~~~~~~~~~

1. The chip's controller raises ``core_stop_req``. ``clkctl`` raises the
   window-closed level at once. From then on ``ahb_regs`` answers new window
   accesses and APPLY with ERROR, and it acknowledges the closing once the last
   window access and any configuration transfer in progress are done.
2. ``clkctl`` stops starting slots, so the FIFO is no longer read, and waits
   until the channelizer, the correlators, the trace writes and the fusion loop
   in flight have finished.
3. The output valid mask is cleared at a clock edge where ``fus_valid`` is low or
   ``fus_ready`` is high, so a word that is offered is never withdrawn.
4. ``clkctl`` shuts the root gate and raises ``core_stop_ack``. The controller
   may then stop core_clk at any phase.
5. On restart the controller runs core_clk first and then lowers
   ``core_stop_req``. ``clkctl`` opens the gate, sets the valid mask, lowers the
   acknowledge and the window-closed level, and flushes. The core resumes at the
   next marker.

The valid mask is a flop on the ungated clock, so a consumer that sees every pad
clock edge never takes a word twice while the gate is shut. The registers, the
skid FIFO and the state RAMs keep their contents through a stop. Samples lost
meanwhile set the gap flag. The waits on the core count hclk cycles (Registers
and waits on the core), so no access can hold the bus while core_clk is
stopped.

Output resumes before the second frame marker after the restart, because a
segment's pulse 0 is fused from slot OFF + DELAY onwards, but the first marker
can be lost. The FIFO is still full from the stop when ``core_stop_req``
falls. The request takes two core edges through the synchronizer, ``clkctl``
opens the gate at the third and sends the restart flush at the fourth, and
the channelizer ends the segment at the fifth. It reads the FIFO's first word
at the sixth core edge after the fall, or at the fifth when no segment was
running. The read pointer then takes two adc_clk rises through its
synchronizer to free the write side, so every sample up to the first adc_clk
rise after that edge finds the FIFO full and is dropped. That is at most six
core_clk periods and one adc_clk period, 2.6 adc_clk periods at both grades,
and a synchronizer that resolves a cycle late adds one period of its clock. A
marker among those samples is lost, and the segment starts at the next one
(the interface, Stop handshake, gives the figures). ``core_stop_ack`` falls at
the fourth core edge after the fall, or at the fifth with a late synchronizer.

The drain's length is set by the slowest of the paths below, which run in
parallel. Each synchronizer is counted at up to three edges of its clock, the
request closes the window within four core edges (three to pass the
synchronizer and one to close), and an offered word is taken.

============================================= ====================== ================
path to ``core_stop_ack``                     periods                120 / 133 MHz
============================================= ====================== ================
the last slot through the channelizer and     40 core_clk            333 / 300 ns
the correlators, 8 taps
the same with 16 taps (paired MACs)           49 core_clk            408 / 368 ns
a window access answered after the closing,   31 core_clk + 7 hclk   375 / 349 ns
8 taps (W up to 8)
the same with 16 taps (W up to 16)            39 core_clk + 7 hclk   442 / 409 ns
a COMMAND write carried out at the closing    17 core_clk + 8 hclk   275 / 261 ns
a STATE_CLEAR carried out at the closing      529 core_clk + 4 hclk  4,475 / 4,034 ns
a state access behind a sweep (W up to 513)   536 core_clk + 7 hclk  4,583 / 4,137 ns
============================================= ====================== ================

A slot can start at the edge that closes the window. The channelizer hands
its band samples over 17 edges later. A correlator then reads its TAPS taps
on as many edges, has the last coefficient three edges later, registers its
part products, its term and its done flag on one edge each and writes its
trace word on the next, TAPS + 7 edges in all. From 14 taps the reads of a
pair start with its second slot, and the second MAC takes each coefficient
one cycle after the first and writes its trace word one edge later, so the
correlators' part is TAPS + 8 edges. ``clkctl`` then sees the core idle for
two cycles and masks, shuts the gate and acknowledges in three edges. With
TAPS = 8 that is 17 + 15 + 4 = 36 edges after the slot started, and with 16
taps 17 + 24 + 4 = 45 edges.

The bus side acknowledges the closing once no transfer or window access is
pending. The closing reaches hclk within three hclk edges, and a window
access whose request toggles in that edge is answered after 13 + W core edges
(Waits against the time-out). Its answer takes three hclk edges back, the
acknowledge of the closing one more, and that acknowledge passes the
synchronizer in ``clkctl`` before the three edges of the mask, the gate and
the acknowledge, 4 + 13 + W + 6 core and 7 hclk edges in all. The longest W
is a replica window's wait for a correlator's reads. It reaches TAPS when the
reads of a slot that started just before the closing begin as the access
arrives, which gives 39 core and 7 hclk edges with 16 taps, the slowest path
without a STATE_CLEAR over the accepted tap counts (8 to 16). A COMMAND write
whose transfer starts at the closing adds one round trip of seven core edges,
and a STATE_CLEAR also sets fusion busy eight core edges after its transfer
starts, for the 513 edges of its sweep. Neither depends on the tap count.

Power
-----

The block's power goes into its flops. In the workload of the testbench the
merged 1.1 RTL, laid out with the 1.0 scripts (run ``power-base``), draws
58.61 mW: 38.53 mW in flops, 9.53 mW in the clock tree, 8.39 mW in
combinational cells, 2.17 mW in the RAMs and 0.013 mW of leakage. The 6,051
core_clk flops take 36.99 mW, the 388 hclk flops 0.96 mW and the 469 adc_clk
flops 0.58 mW. A scan flop (``sg13g2_sdfrbpq_1``) takes about 6.1 uW at
120 MHz from its clock pin alone, whether its data changes or not, so the power
follows the number of flops that see every edge, not the data. The RAMs are
not a candidate, because their enables already rise only for an access and an
idle macro draws no power in the kit's model.

Release 2.0 must stay at or below 47.4 mW in the same workload. It does so by
giving each group of flops that loads on one enable a leaf clock gate, and by
turning the two rotating histories into addressed ones, so that they can be
gated at all.

Loads in the workload
~~~~~~~~~~~~~~~~~~~~~

A slot takes 15 core cycles in the workload (four ADC words at 32 MHz), and
the schedule above fixes how often each group really needs to load. The
figures are from ``power-base``.

========================== ====== ======= ============================================ ==================================
group                      flops  mW      needed loads                                 change
========================== ====== ======= ============================================ ==================================
``chan`` history           480    3.67    two 12-bit entries a branch a slot           addressed, gate per entry
``corr`` history (x4)      1,024  7.79    one 32-bit entry a slot                      addressed, gate per entry
``corr`` MAC sample (x4)   128    1.13    the TAPS cycles ahead of a coefficient       gate on the coefficient's approach
``corr`` products (x4)     384    2.96    TAPS cycles a slot                           gate on a coefficient
``corr`` accumulators (x4) 224    1.41    TAPS cycles a slot                           gate on a term
``chan`` band data         128    1.27    once a slot                                  gate on the sums' last cycle
``chan`` newest samples    96     0.41    each once a slot                             gate per sample
``out_stream`` queue       272    1.36    one entry a fused word                       gate per entry
RAM wrapper registers      762    3.82    with each request and each read              gate on the request and read-done
``chan`` filter pipeline   364    2.96    12 cycles a slot                             none
``fuse``                   1,043  4.50    seven-cycle loop a bin, most stages per loop none
``ahb_regs``               770    2.85    at APPLY, status transfer, window access     none
``adc_fifo``               510    0.89    a word each adc_clk cycle, head every cycle  none
========================== ====== ======= ============================================ ==================================

Clock gates
~~~~~~~~~~~

Every gate is the kit's latch-based cell with a test enable
(``sg13g2_slgcp_1``) behind the ``clock_gate`` wrapper, instantiated by hand
in ``gated_register``, a register without reset that loads on one enable.
``gated_register`` puts one gate on every eight bits or fewer. The library's
fanout limit of eight binds clock nets too, so a gate's flops make one leaf
cluster. The tree builder treats each gate as a sink of the tree above it and
puts one buffer under it, which drives the gate's flops. The kit has the gate
in one drive strength only, and without that buffer eight flops left the gate
with a 0.58 ns slew at the slow corner, over the SDC's 0.5 ns (run record 17). The
buffer is the stage that the gated flops have more than the others, and it
costs scan_clk about 0.3 ns of its 2.7 ns insertion budget. Every gate's test
enable is ``test_mode``, so all gates are open in shift and capture, and every
flop shifts.

In the first gated layout (run ``gated-1``) a gate took 1.8 to 3.9 uW (2.4 uW
on average) and a gated flop 1.6 uW, against 6.1 uW for a flop that sees every
edge. A group therefore repays its gate once its flops stand idle for more
than about half a gate's cost, which one flop idle for most cycles already
does. ``gated_register`` shares the bits of a register evenly among its gates,
so the smallest gated group is four bits of a trace RAM's read address.
We did not gate the groups that load in 12 or more cycles of 15, where the
saving is under a fifth of the flops' power.

==================== ================================================= =========== ===== =======
unit                 gated register, enable                            flops       gates saved
==================== ================================================= =========== ===== =======
``chan``             history entry e: insert while the position is e   10 x 48     60    2.50
``chan``             newest sample p: a word taken at index 3 - p      4 x 24      12    0.28
``chan``             band data: ``sum_done_q``                         128         16    0.88
``corr`` (each)      history entry e: insert at ``insert_slot_q`` = e  8 x 32      32    1.84
``corr`` (each)      MAC sample: ``coef_valid_q[1]``                   32          4     0.11
``corr`` (each)      products: the MAC's step valid                    96          12    0.33
``corr`` (each)      accumulators: ``term_valid_q``                    56          7     0.15
``out_stream``       entry k: ``in_valid`` at write pointer k          8 x 34      40    1.23
``sram_state``       address and data: ``req``; read data: read done   73, 64      18    0.51
``sram_trace``       write, read address: the port's request; data     41, 9, 32   12    0.31
``sram_replica``     address and data: ``req``; read data: read done   24, 16      5     0.08
==================== ================================================= =========== ===== =======

The saving is the run ``gated-1`` against ``power-base``, flops and gates
together, in mW; for ``corr`` and the wrappers it is per instance. The 452
gates clock 3,498 flops, 7.7 on average. The block came to 38.00 mW in that
run, 20.6 mW below ``power-base``. Combinational power fell by
1.6 mW as well, nearly all in ``corr``, whose multipliers stop between bursts
because their operands hold.

Addressed histories
~~~~~~~~~~~~~~~~~~~

The histories in ``chan`` and ``corr`` were rings that rotated on every edge.
Their taps are found from the free-running position counter, so a gate on the
sample strobe would have left the ring's head off the entry that the position
points to. We therefore keep the entries in place. Entry s holds what ring
slot s held, it loads only when the ring would have replaced it (an insert
while the position stands at s), and the reads take entry ``position`` in
``chan`` and entry ``position + 1`` in ``corr`` through a multiplexer. For
every position and every insert this gives the value that the ring held at its
head, so the band samples and the MAC operands are unchanged, cycle for cycle.
The multiplexers (10 to 1 on 48 bits in ``chan``, 8 to 1 on 32 bits in each
``corr``) start from the position flops and end at operand flops, with most of
the period to spare at the slow corner. The paired correlator of 14 taps and
more keeps its ring, which moves only with the reads.

What is left
~~~~~~~~~~~~

The remaining 38 mW are mostly the flops that see every edge: the filter
pipeline of ``chan``, the fusion loop, the core half of the register file with
its counters and snapshots, the ADC FIFO and the clock tree above the gates.
The goal is met with 9.4 mW to spare, so we left them ungated. Each of them
holds a reset or a synchronous clear (counters, segment flushes,
STATE_CLEAR), data that crosses from hclk, or loads in most cycles, and a gate
there would have to carry every clear in its enable for under 2 mW more.

Hazards
~~~~~~~

- A clear under a closed gate would be lost. No gated register has a reset or
  a synchronous clear. Their content is qualified by control flops that stay
  ungated (on the root-gated core clock, like the rest of the core) and take
  every clear: ``history_depth_q``, ``oldest_q``,
  ``insert_pending_q``, the tap and segment state, the queue pointers and the
  RAM enables. A reset, a segment flush, the restart flush, STATE_CLEAR, a
  change of ``CTRL.RUN``, a gap word and the FIFO read reset after adc_clk
  loss all act on those flops, as in 1.1. Covered by the bench's stop, pause,
  apply, windows and resets runs.
- A RAM wrapper needs edges after its request falls. Its enable, request and
  read-done flops stay ungated, so the macro still acts one edge
  after the request and the read data loads two edges after it, on the
  read-done flop's own enable. Only the address and data registers load on
  the request. Covered by the windows and workload runs.
- A gate's enable is formed in the gate's own clock domain from control flops
  of that domain, so no enable crosses a clock. It is the load condition that
  the register had in 1.1 (histories, newest samples, queue entries) or the
  valid flag that already marked its data as used (band data, MAC sample,
  products, accumulators, RAM requests and read-done). The gating check at the
  slow corner has the period less the gate's insertion delay for it. The
  worst gating setup path runs from fusion's loop stage to a trace RAM's read
  request gate, with more than 2 ns to spare (run record 17). Covered by sign-off's
  setup check, which includes the gating checks, and by the project's clock
  gate report.
- While the root gate is shut, every leaf gate sees its clock low, so its latch
  follows its enable. Most enables come from core flops, which do not change
  then. The newest-sample enables of ``chan`` also take ``slot_enable`` and the
  flush request from ``clkctl`` on the ungated clock, which can change while
  the root is shut. Either way the first edge after the restart passes exactly
  the gates whose enables are high at that edge, which is the load that 1.1
  made at that edge. A reset while the root is shut clears the control flops
  with asynchronous resets at once, and the RAM enable and request flops and
  the FIFO read side, which clear synchronously, at the first edge. adc_clk
  has no leaf gate. Covered by the
  stop runs and the reset runs.
- The configuration and window data that cross from hclk, and the applied band
  enable, are not gated, so they stay as stable as in 1.1.
- No gated flop has a reset pin in use, so the reset release still reaches the
  same flops as in 1.1 through the same tree. Covered by the reset release
  report.
- A gate clocks eight flops at most, through the one buffer below it, which
  keeps the clock-pin slew under the SDC's 0.5 ns at the slow corner. That
  buffer adds a stage to the gated flops, and scan_clk, which runs through the
  whole core tree, still keeps its insertion within 2.7 ns (run record 17). Covered
  by the project's clock tree report, which reads the slew at every gate pin.

Modes and scan
--------------

``func`` has ``test_mode`` 0 and ``scan_en`` 0. ``shift`` has ``test_mode`` 1,
``scan_en`` 1 and scan_clk only. Eight scan chains are stitched in the layout,
each within one clock domain, and no chain ends on a synchronizer's first
stage. The scan ports are declared in the RTL with the outputs tied low until
stitching.

Floorplan
---------

In ``nueces_csc`` the macros take 1.015 mm2 (four replica RAMs of 236.8 x 118.78 um, four trace
RAMs of 685.49 x 219.77 um and two state RAMs of 784.48 x 191.34 um). The
outline followed from the synthesized cell area at 56% starting utilization
(cells and macros over the core) and was fixed at the RTL freeze at 2295.84 x
1459.08 um. The layout scripts keep it, whatever the netlist's area, and
report the core that the area alone would ask for. Both grades share this die,
so every later netlist fills it further: 58.6% in 2.1, and in 2.2 58.6%
without the spare cells and 59.1% with them.
The floorplan check prints the 56% of the freeze beside the measured figure
and holds the die to the frozen outline. It sets no bound of its own on the
utilization, because the fit binds in the regions, which the floorplan step
sizes from their cells: it stops when the channelizer needs more than 65% of
its column west of the replica block (the densest fill that routed) or when a
region cannot hold its cells.

The six large RAMs line the north and south core edges with their pins facing
the centre (north row R0, south row MX). North from west: ``u_trace_0``,
``u_trace_1``, a gap for the AHB pins, ``u_state_lo``. South: ``u_trace_2``,
``u_trace_3``, a gap for the scan pins, ``u_state_hi``. The trace RAMs
interleave port A and port B data bits along their whole pin edge, so each
port's registers are spread along the edge just outside the 40 um halo. The
central channel holds the logic from west to east: capture and FIFO at the ADC
pins, the channelizer, the four correlators around a 2x2 block of replica RAMs
(upper pair MX for bands 0 and 1, lower pair R0 for bands 2 and 3, 5.96 um
below the upper pair), then fusion
between the two state RAMs, with ``out_stream`` at the east pins.
``ahb_regs`` sits under the north gap.

Power uses Metal1 follow-pin rails, TopMetal1 vertical straps at about 75 um as
block pins, and Metal5 horizontal straps over each SRAM to join its Metal4
supply pins. Decap cells fill the free sites of the rows before detailed
routing, so the router sees their Metal1, and plain fill cells close the rest. Signals use Metal1 to Metal5, and TopMetal2 stays empty.

Column east of the replica block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Between the replica block's halo and the fusion and bus regions lies a column
that no region covers: x 997.28 to 1400.69 um (from the block's east halo edge
to the east edge of ``u_trace_1``) and y 564.80 to 888.32 um (the block with its
halo), 403.4 x 323.5 um, with 130,511 um2 of rows and no blockage or halo in
it. The band regions of ``u_corr_1`` and ``u_corr_3`` border it on the north
and south. The floorplan leaves it to the cells of no unit, and because every
unit is fenced in its own region during global placement, only those cells
stand there. These are the clock root at the core register centroid (the
clock muxes, the root gates, the reset synchronizers, ``clkctl`` and
``clk_monitor``), cells that the unit vote left without a unit, the repair and
clock buffers added after the regions are released, three spare clusters
(``spare_core_00`` at the ungated gate, ``spare_adc_01``, ``spare_hclk_00``)
and a few strays of the bands, ``ahb_regs`` and fusion. It is the fences that
keep the column empty, not timing-driven placement: after the regions are
released only repair, the tree and legalization place cells. In release 2.2 it
holds
(tiles of 100.9 x 107.8 um, cells other than decap and filler over the rows):

================================ ================== ==================
release 2.2                      placed             final layout
================================ ================== ==================
repair buffers                   166                155
spare cells                      114 (3 clusters)   114
clock root and synchronizers     46                 45
logic of no unit                 51                 45
strays of the units              67                 45
clock tree buffers               0                  30
decap and filler                 0                  10,070
fill of the column               6.0% (tiles 0.3    5.8% (tiles 0.5
                                 to 13.2%)          to 11.4%)
channelizer column               64.1% (58.4 to     65.4% (58.7 to
                                 69.8%)             71.8%)
whole core, all rows             46.7%              47.7%
================================ ================== ==================

Release 2.1 had the same column at 4.3% placed and 3.9% in the final layout.
A later base release can give the column to the regions around it. Split at
the block's middle (y = 726.56 um, as the western pieces are), it adds
65,256 um2 to each of the ``u_corr_1`` and ``u_corr_3`` regions. The bands'
split then moves east, and the channelizer can take about 54 um of the strips
above and below the replica block from the western bands. At 57%, like the
other columns, the channelizer needs 276,614 um2, which is 30,442 um2 more than
its 246,172 um2. The four bands would then hold their 367,240 um2 of cells in
672,253 um2 (55% instead of 64%). Three things must come with it. The clock
root and ``spare_core_00`` need a cut in the fence at the register centroid,
since a fence keeps out cells of no unit. The spare grid must be laid again
over the new keep-outs. The routing demand that the denser column adds to the
band words' way east to fusion must be checked at global route, where 2.2 has
no overflow.

Size
----

The plan estimated about 40,000 cells at 12 taps against the requirement's
32,000. The first synthesis counted 42,103 cells at 12 taps and 40,987 at 8,
because a tap costs only about 45 cells a band once the multiplier is shared
by all taps. TAPS is therefore 8, the setting nearest 32,000. Pipelining the
fusion loop and the correlator products for the 120 MHz clock (one rotator a
band, as the schedule above draws it) then brought the block to about 47,900
synthesized cells, which is about 50% over the estimate. The figures are in
``runs/``. Nothing was cut or padded to reach a size. Release 2.2 synthesizes
51,736 cells (51,243 logic cells); its 1,178 spare cells are added in the
layout and counted apart (Spare cells and metal-only ECOs).

RTL freeze
----------

The RTL was frozen at commit 1ea8b94, once the testbench passed all its runs
and covered 90% of the RTL's lines and branches. A later RTL change needs a
reason from a report, a review or a failing test, stated in its commit.

One change was made after the freeze. The bench run ``+test=resets +seed=4
+command_delay=0`` showed a STATE_CLEAR, issued in the first hclk cycle after a
core reset of the minimum length, answered OKAY while the hclk half of the
handshake was still held in reset, so the state was never cleared. The bus side
had sampled the synchronized core reset through a second two-flop level
synchronizer, which kept it unaware of a short reset for two cycles. The
change made ``ahb_regs`` clear that flag with the synchronized reset itself.
How the bus side sees a core reset in release 3.0 is given in Registers and
waits on the core.

Speed grade at 133 MHz
----------------------

The chip's faster part runs the block's whole data path 11% faster from the
same die. core_clk runs at 133.3 MHz (7.5 ns) and adc_clk, from a faster ADC,
at 35.56 MHz (28.125 ns), so a sample still enters every 3.75 core cycles, a
slot still takes 15 core cycles on average and a fused bin still leaves every
15 cycles. hclk (16.667 ns) and scan_clk (40 ns) stay. The function, the
register map, ``ID`` (0x4E430101), the pins, the outline, the supply grid and
every target of release 2.0 stay too, the 47.4 mW power goal included. One
layout is built for the grade and signed off twice: as ``nueces_csc`` at the
clocks above (Clocks) and as ``nueces_csc_133`` at the grade's clocks.

============ ========== ========== ===================== =====================
clock        120 MHz    133 MHz    setup uncertainty     ratio to core_clk
============ ========== ========== ===================== =====================
core_clk     8.333 ns   7.5 ns     0.25 / 0.225 ns       1
adc_clk      31.25 ns   28.125 ns  0.9375 / 0.84375 ns   3.75
hclk         16.667 ns  16.667 ns  0.5 ns                2.0 / 2.22
scan_clk     40 ns      40 ns      1.2 ns                shift mode only
============ ========== ========== ===================== =====================

The constraints read one period a clock (``CORE_CLK_PERIOD_NS``,
``ADC_CLK_PERIOD_NS``, ``HCLK_PERIOD_NS``, ``SCAN_CLK_PERIOD_NS``). Each
sign-off configuration sets them in its modes, and the build takes them from
make's command line, with this specification's clocks as the defaults. Every
exception bounded by a period follows its clock, and each reason holds at both
grades, because it rests on the synchronizers and handshakes and not on a
figure. The stop bound of the shift mode is the same core period, so the flow
constraints, which read both modes, keep one value. The testbench takes the
core period from ``+period_ns`` and the adc_clk period from
``+adc_period_ns`` (31.25 ns unless given). The grade's design file runs every
bench run at 7.5 and 28.125 ns, so the bench, the gate-level runs and the
power check measure the grade.

ADC at 35.56 MHz
~~~~~~~~~~~~~~~~

Everything on the ADC side counts in adc_clk edges or core cycles, and their
ratio is unchanged, so no RTL constant moves:

* The input window keeps its 3 ns hold and 15 ns setup against the adc_clk
  pin. At 28.125 ns that leaves 12.3 ns, after the 0.84 ns uncertainty, from
  the pin to the capture flops, against 15.3 ns at 31.25 ns. The capture
  registers sit at the west pins, and the trial below has more than 1 ns of
  slack on every adc_clk path.
* The 16-word FIFO fills in 16 adc_clk periods (450 ns, against 500 ns). A
  slot starts once four words are in and 14 core cycles have passed, so the
  core still keeps up with an adc_clk up to 7% fast.
* The heartbeat reaches ``clk_monitor`` every 3 to 5 core cycles at both
  grades. Six core cycles without an edge (45 ns, against 50 ns) raise
  ``adc_hold``, sixteen regular edges release it, and a pause of one to three
  edges is still caught.
* The minimum adc reset is two adc_clk periods (56.25 ns).

Budgets at 7.5 ns
~~~~~~~~~~~~~~~~~

Setup is timed at the slow corner with the late derate of 1.05 on the launch
and data path and the early derate of 0.95 on the capture path, less the
common path's credit. A RAM read starts at the macro's clock pin and ends at
the read-data register of its wrapper. The capture flop's setup is the scan
flop's, which reads 0.33 ns at the slow corner behind its scan mux. The
trace and state figures are the kit's slow views at a nominal load, and the
replica figure is the trial's derated arc divided by 1.05.

=============================== ========== ========== =========== ========== ==================
RAM read (slow corner)          clock to   derated    left at     left at    bound of the wire
                                output     x 1.05     8.333 ns    7.5 ns     and clock skew
=============================== ========== ========== =========== ========== ==================
trace, 2P 512x32, port B        6.56 ns    6.89 ns    0.87 ns     0.06 ns    0.06 ns
state, 1P 512x64                6.42 ns    6.74 ns    1.02 ns     0.21 ns    0.21 ns
replica, 1P 256x16              5.05 ns    5.30 ns    2.46 ns     1.65 ns    1.65 ns
=============================== ========== ========== =========== ========== ==================

"Left" is the period less the setup uncertainty, the capture setup and the
derated clock-to-output. It must pay for the wire from the macro pin to the
read-data flop (0.07 to 0.17 ns in the trial) and for the clock skew between
the macro and that flop after derates, about 0.11 ns net of the common path.
At 7.5 ns the trace read therefore misses by about 0.2 ns on a tree that
holds the macro pin level with its registers, and the state read by up to
0.1 ns. A macro clock that leads its registers by L adds L to the read.

The write side has room. The address, data and enable registers of a wrapper
stand beside the macro. The macros' setup times at the slow corner are below
zero for address and data and up to 0.97 ns for ``MEN`` and ``WEN``, so a
write path leaves more than 4 ns at 7.5 ns. Their hold times at the slow corner
reach 1.38 ns (address) and 1.2 ns (data), which the flow covers with hold
buffers. A leading macro clock takes L from the write setup and gives L to the
write hold, so it shortens those buffer chains. At the fast corner the read
data changes no sooner than 1.8 ns (replica) and 2.35 ns (trace) after the
macro's clock, so a lead of well under 1 ns leaves the read hold intact.

The lead is bounded by the tree's skew instead. Macro clock pins are sinks of
the core tree, and its skew, from the earliest to the latest sink of the
domain, must stay within 0.6 ns at every corner, for core_clk and for
scan_clk, which has the same sinks. A leading macro pin is the earliest sink,
so its lead counts against the latest register of the whole domain, not
against the mean of its neighbours. On release 2.0 the 0.261 ns of core_clk
skew already ran from ``u_state_hi``'s clock pin to the latest register. In
``trial-133-lead`` the clock pin of ``u_trace_1`` (lead 0.26 ns on its
neighbours) was already 0.435 ns ahead of a late channelizer register, so at
most about 0.16 ns more lead is left there. The limits that the trial's hook
took (0.45 ns for the trace RAMs and 0.2 ns for the state RAMs, on the
neighbours' mean) are therefore not the bound, and the closure bounds each
macro against the latest sink instead.

The other budgets follow the period directly:

==================================== ============= ============= ===============================================
path                                 8.333 ns      7.5 ns        note
==================================== ============= ============= ===============================================
``fus_ready`` to the skid FIFO       4.38 ns       3.58 ns       3.7 ns input delay from the mean arrival
``fus_*`` outputs                    3.88 ns       3.08 ns       4.2 ns output delay from the mean arrival
crossings into core_clk              8.333 ns      7.5 ns        max-delay, FIFO pointers and words, toggles
``core_stop_req``, ``core_stop_ack`` 8.333 ns      7.5 ns        max-delay, in both modes
reset assertion into core and adc    8.333 ns      7.5 ns        max-delay from the pins and the core reset
crossings into hclk, ``hresetn``     16.667 ns     16.667 ns     max-delay, unchanged
leaf gate enables (slow)             +2.50 ns      about +1.7    release 2.0 slack less 0.83 ns
recovery at the core registers       +1.72 ns      about +0.9    release 2.0 slack less 0.83 ns
==================================== ============= ============= ===============================================

The trees do not depend on the period. Their budgets stay 3.0 ns of insertion
on core_clk and 2.7 ns on the others (scan_clk runs through the core tree),
0.6 ns of skew a domain and 0.5 ns of slew at every tree pin. Release 2.0 had
2.333 ns on core_clk, 2.474 ns on scan_clk, 0.261 ns of skew and 0.183 ns of
slew (run ``release-2.0``). Hold at the fast corner does not depend on the
period either. The workload draws 42.61 mW at the grade's clocks on the 2.0
layout (run ``grade-133-on-2.0``), 10.5% more than at 120 MHz, against the
same 47.4 mW goal. The closure's added flops will add to that.

Trial at global route
~~~~~~~~~~~~~~~~~~~~~

The 2.0 sources were laid out unchanged at the grade's clocks to global route
(``make trial-133``) and timed after the tree, its hooks and repair, once with
the hooks as they stand and once with leads of 0.45 ns (trace) and 0.2 ns
(state) on the neighbours' mean (runs
``trial-133-base`` and ``trial-133-lead``). The same steps at 8.333 ns give
+0.594 ns at global route where sign-off read +0.378 ns on the routed 2.0
layout, so a RAM read at global route reads about 0.2 ns better than at
sign-off. Worst setup slack by class at the slow corner (``make
timing-classes``, run record 20):

============================== ========= ========================= ========================= ==========================
class                          8.333 ns  7.5 ns, hooks as they are 7.5 ns, grade's leads     limiting element
============================== ========= ========================= ========================= ==========================
trace RAM reads                +0.594    -0.277 (105 endpoints)    -0.176 (60 endpoints)     clock to output 6.95 ns
state RAM reads                +0.783    +0.036                    -0.019 (1)                clock to output 6.81 ns
replica RAM reads              > 1       +0.887                    +0.862                    clock to output 5.31 ns
fusion loop, stages 4 and 5    +0.633    -0.006 (1)                -0.023 (1)                16x8 products and sums
state write data, stage 7      +0.659    +0.310                    +0.067                    amplitude compare and add
channelizer                    +0.624    +0.011                    +0.105                    12x16 products, sums
correlator MAC                 +0.703    +0.230                    +0.130                    8x16 products
``fus_ready`` port             +0.895    +0.336                    +0.026                    skid FIFO's head mux
RAM write side, gating checks, > 1       > 1                       > 1
crossings, resets
============================== ========= ========================= ========================= ==========================

Hold at the fast corner meets everywhere in both trials, with the flow's
0.1 ns margin (worst +0.099 ns). With the hooks as they stand, every one of
the 14 macro clock pins led its registers by more than 0.1 ns and got a buffer
of its own (0.13 ns), which left leads of 0.07 to 0.18 ns, as on the 2.0
layout. With the grade's leads the trace pins kept the 0.17 to 0.26 ns that
the tree builder gave them and the trace read gained 0.10 ns. A lead comes
only where the tree happens to give one, and the skew bound leaves little more
(Budgets at 7.5 ns).
At 7.5 ns the repair also grew the fusion logic, and global route left six
gcells over capacity in the middle of ``fuse``, against none at 8.333 ns. The
sign-off command's grade configuration on the routed 2.0 layout, which was
never repaired for 7.5 ns, reads -0.430 ns with 204 endpoints short, led by
the same register groups: the state words into stage 4, the kept amplitude,
the pair sums, the state write data and the trace reads (run record 20).

Closure plan
~~~~~~~~~~~~

Each fix goes to the cause of its class or register group. Global route reads
about 0.22 ns better than sign-off on the RAM reads (+0.594 against +0.378 ns
on 2.0), so a class or register group is accepted at global route only at
+0.22 ns or better, and every register group within 0.3 ns of zero in the
trial has a fix or a placement rule below. The state RAMs keep six cycles from
their read (stage 1, cycle r) to the write-back (stage 7, cycle r+6), a loop
keeps seven cycles, so fusion still fuses two bins in 14 cycles, and no
latency visible at a port changes. The cycles below are those of the Schedule
section.

RAM reads
^^^^^^^^^

By the trial's figures a macro clock lead and read-data flops at the pins do
not close the trace read. ``u_trace_0`` needs 0.39 ns more at global route.
One tree level more of lead gives about 0.18 ns, which the skew bound allows
only where the latest sink leaves room, and the pin-to-flop wire (0.17 ns on
that bit) can give back about 0.13 to 0.16 ns. The trace reads therefore get
a second cycle.

============================== =================================================================== ==================
class or group                 fix                                                                 expected gain
============================== =================================================================== ==================
trace RAM reads (port B)       Fusion issues its trace read in r-2 instead of r-1, and             a whole period
                               ``sram_trace`` loads its port B read data two edges after the macro
                               acts, so the data still reaches stage 3 in r+2. The path from
                               ``B_DOUT`` to the read-data register becomes a two-cycle path (a
                               multicycle exception of 2 for setup and 1 for hold, with its
                               reason), and an assertion in ``sram_trace``, checked in every bench
                               run, holds the read-data register's load to the second edge after
                               each port B read. A loop's trace read then shares r+5 with the
                               previous loop's stage 6, so fusion decides to start a loop one
                               cycle earlier, from the same registered conditions. A trace window
                               read is served two cycles after a loop read instead of one, and the
                               wrapper keeps port B from starting a read in the cycle after a
                               read.
state RAM reads                The read-data registers and the whole stage 4 cone that takes their 0.15 to 0.25 ns
                               words stand in a region beside each state RAM's pin row: the
                               rotators, the ``unrotated`` term and the stored phasor by
                               ``u_state_lo``, the estimate's products and its shift by
                               ``u_state_hi``, with the stage 3 band and reference registers. The
                               long wire then falls on the path from the trace wrappers to stage
                               3, which has over 1 ns to spare. No repair buffer stands between a
                               ``DOUT`` pin and its flop. The lead stays within the skew bound. A
                               two-cycle state read would make the loop eight cycles, which the
                               bin frame does not allow, so the state read must close by
                               placement.
SRAM clock hook                The hook bounds each macro's lead so that the latest sink of the    none; a guard
                               domain stays within 0.6 ns less a margin of the macro pin, at every
                               corner, for core_clk and scan_clk, instead of a limit on the
                               neighbours' mean. Its report names that bound, and the clock tree
                               report fails on a lead over it.
============================== =================================================================== ==================

Logic
^^^^^

============================== =================================================================== ==================
class or group                 fix                                                                 expected gain
============================== =================================================================== ==================
fusion stage 4, estimate       The estimate's two high products are registered apart and added     about 0.3 ns
(``estimate_high``)            in stage 5, whose estimate sum and shift have 0.7 ns spare.
fusion stage 4, low products   Placement beside ``u_state_hi`` as above, which shortens the        0.15 to 0.25 ns
and rotations                  operand wire from the state words.
fusion stage 5 and 6, phasor   The estimate is saturated to eight bits in stage 5, which           about 0.2 ns
update (``phasor_next``)       registers the normalized word instead of the scaled one, so stage 6
                               starts from the error.
fusion stage 5, pair sums      The ``unrotated`` flag, which selects 288 term bits, is registered  about 0.15 ns
                               once for each band and term, so its select needs no fanout tree.
                               Stage 6 gets nothing from stage 5.
fusion stage 6, kept           The shifted amplitude and its round bit are registered in stage     about 0.4 ns
amplitude                      5 from the held state words, and stage 6 subtracts.
fusion stage 7, write data     The order of \|FI\| and \|FQ\| is formed in stage 6 beside    about 0.4 ns
                               the magnitudes, from the signs and the half sums with their
                               saturation, and registered, so stage 7 adds without the compare.
                               Stage 6 gets nothing else, because the compare alone takes about
                               1.1 ns.
fusion placement               The fixes above take back most of the repair's growth in ``fuse``.  overflow 0
                               Where global route still overflows there, its cells get placement
                               padding in their region.
channelizer products           Each 12x16 multiplier gets one pipeline register.                   about 0.4 ns
channelizer sums               The butterfly sign of each product is registered with it, and       about 0.2 ns
(``sum_new``)                  the fresh-product select is duplicated per branch.
correlator products            The 8x16 complex product gets one pipeline register.                about 0.4 ns
correlator accumulators        The first-term select is registered with the product, so the        about 0.2 ns
                               accumulator adds or loads without decoding it.
``fus_ready`` port             The skid FIFO's head loads through one mux level whose select is    about 0.3 ns
                               ``fus_ready`` alone.
============================== =================================================================== ==================

The channelizer's and the correlator's registers each add one cycle of
latency, so a band's trace word is written two core cycles later than in 2.0,
every band alike. Occupancy stays the same: the channelizer's multipliers stay busy
12 cycles a slot and a correlator's MAC TAPS cycles a slot, up to 14 at 14
taps. So the band delays in slots, DELAY, the bins and the overwrite rule stay
as they are, provided each unit's work for a slot still ends within 14 cycles.
The bench checks that at the grade's clocks before any layout, including
``make tap-range`` at 14 and 16 taps.

Trees and hold
^^^^^^^^^^^^^^

The trees keep their budgets: 3.0 ns of insertion on core_clk and 2.7 ns on
the others, with scan_clk through the core tree (0.23 ns to spare on 2.0),
0.6 ns of skew a domain with the macro pins among the sinks, and 0.5 ns of
slew at every tree pin. The added flops join existing leaves. Hold at the fast
corner keeps the flow's 0.1 ns margin. The two-cycle trace read keeps its
hold check at the launching edge, where the read data changes no sooner than
2.35 ns after the macro's clock, and the wrapper starts no port B read in the
cycle after a read, so the data holds until the second edge. A lead eases the
RAM write hold.

The closure is judged at global route first, group by group against the
+0.22 ns acceptance, then routed and signed off at both grades. The RTL
changes come with the closure and are reviewed with it.

As built
^^^^^^^^

The closure was built as planned, with these differences, each found in a
build at global route (run record 22):

* Stage 5 registers the shifted estimate's low byte, a test for every
  possible shift of whether the result fits eight bits, and the sign. Stage 6
  selects the test for the shift, which holds with the state words, and
  saturates before the error. Saturating in stage 5, as planned, left the
  estimate's 33-bit add, its shift and the select in one cycle at +0.12 ns.
* Fusion's loop registers of stages 3 to 6 load through leaf clock gates
  enabled by their stage flag, with ``test_mode`` as the test enable. Without
  them the workload drew 48.61 mW at 7.5 ns, because fusion's 1,139 flops ran
  free while a loop holds them 7 of every 15 cycles at most.
* The flow repairs setup to a 0.25 ns margin, so that groups near the limit
  reach the acceptance at global route.
* The state read cones fill their regions to 53%, fusion's other cells get a
  site of padding on each side in global placement, and the bus region is
  sized at 50%, so that the lower bands' trace words can cross fusion to the
  ``u_state_lo`` read region without global route overflow. The channelizer's
  column stops 20 um west of the replica block and fills up to 65%.
* The tree hook moves a state RAM clock pin one level up its tree when it does
  not lead its earliest read-data flop by 0.3 ns at the estimate after the
  tree, within the pin's bound. The estimate read the ``u_state_hi`` pin 0.2 to
  0.25 ns earlier than global route did in three builds, and the state read
  followed the tree by up to 0.15 ns.
* The channelizer's and the correlator's registers each add a cycle, so the
  band words reach the trace RAMs two core cycles later than in 2.0, every
  band alike (Channelizer; Correlator and realignment).

Spare cells and metal-only ECOs
-------------------------------

Once the block has shipped, its fixes go out as metal-only ECOs: new masks for
the metal and via layers, with every cell of the base layers where it was.
Release 2.2 is the base for such changes. Its function, register map, pins,
outline, supply grid and both grades are those of 2.1. It adds clusters of
spare cells with designed-in clock and reset taps, and an ``ID`` revision
field that a metal change can move.

Expected changes
~~~~~~~~~~~~~~~~

We plan for the changes that a control fault in this block would need:

* a few gates of control logic, such as a missing term in the stop sequence of
  ``clkctl`` (at the clock root, near the core's register centroid), in the
  skid FIFO's pointers of ``out_stream`` (east column at the pins) or in the
  window handshakes of ``ahb_regs``, ``corr`` and ``fuse``;
* up to four flops in any of the three functional clock domains, such as a
  delayed copy of a flag in the core, a held status bit in the bus domain or a
  marker delay in ``adc_capture`` (west column);
* a status or interrupt bit in ``ahb_regs`` (bus region, under the north gap);
* a changed compare or select in a state machine, such as the slot start or
  the stop steps of ``clkctl``, the window states of ``corr`` or the phase of
  ``ahb_regs``;
* a revision change in ``ID``.

Data path changes (a wider word, another tap) are out of scope: they need new
base layers anyway.

Cluster contents
~~~~~~~~~~~~~~~~

Each cluster holds cells that the design already uses, in the counts below.
Four flops cover the largest planned change in one place. The gates give one
or two levels of logic for a changed compare or select, the two buffers drive
the longest spare wire (Reach and grid), and the two antenna diodes can be
joined by metal to a net that the ECO's new wires break the antenna rule on,
since the base layers have no free site left for one.

================== ====================== ===== ====================================
kind               cell                   count use
================== ====================== ===== ====================================
flop               ``sg13g2_sdfrbpq_1``   4     the design's scan flop with reset
2-input NAND       ``sg13g2_nand2_1``     4
2-input NOR        ``sg13g2_nor2_1``      4
inverter           ``sg13g2_inv_1``       4
AND-OR-invert      ``sg13g2_a21oi_1``     2
OR-AND-invert      ``sg13g2_o21ai_1``     2
2-input mux        ``sg13g2_mux2_1``      2     a changed select
XOR, XNOR          ``sg13g2_xor2_1``,     2, 2  a changed compare
                   ``sg13g2_xnor2_1``
buffer             ``sg13g2_buf_4``       2     drives 380 um of wire (below)
antenna diode      ``sg13g2_antennanp``   2     unconnected
tie-low            ``sg13g2_tielo``       8     holds the 64 spare inputs
================== ====================== ===== ====================================

A cluster is 38 cells in four rows of 48 um. Every spare cell is named
``spare_<domain>_<NN>_<kind>_<i>`` (``spare_core_07_flop_2``), and no
functional cell matches ``spare_*``, so the scripts and an ECO find them by
that one pattern.

Reach and grid
~~~~~~~~~~~~~~

An ECO gate at a cluster adds the wire from its source to the cluster, the
gate, a spare buffer and the wire from the cluster to its load. We measured
that at the slow corner with the late derate of 1.05 and the kit's wire
estimate (0.173 fF and 2.07 ohm a micron), for an ``sg13g2_inv_1`` source
whose load is as far from the cluster as the source, against the source
driving its load directly (``make spare-delay``):

============================= =========== ============
source and load from the      one level   two levels
cluster                       (NAND2)     (NAND2, XOR2)
============================= =========== ============
0 um                          0.19 ns     0.39 ns
150 um                        0.44 ns     0.64 ns
300 um                        0.67 ns     0.87 ns
380 um                        0.79 ns     1.00 ns
400 um                        0.83 ns     1.03 ns
============================= =========== ============

The likely ECO paths have this much setup slack at 7.5 ns, read with the
hand-off SPEF at the slow corner (``make register-slack``, runs
``register-slack-2.1`` on the 2.1 layout and ``register-slack-2.2`` on build
``spares-m4``):

=========================================== ============= =============
register group                              2.1           2.2
=========================================== ============= =============
``out_stream`` count and pointers           0.52 to 0.73  0.79 to 1.33
``clkctl`` step register                    0.92          0.82
core half of ``ahb_regs`` (event counters)  1.07          0.74
``corr`` and ``chan`` control               1.4 and more  1.4 and more
bus half of ``ahb_regs``, ``adc_capture``   several ns    several ns
=========================================== ============= =============

The reach is bounded from below by the floorplan. Clusters stay clear of the
state read regions and their pin rows, of the macro halos (and so of the
replica RAM gap and the 10 um channels in the north and south gaps), by
20 um. At 5 um, two clusters at the south edge of the ``u_state_lo`` read
region left global route three gcell edges over capacity where fusion's
wires enter the region (build ``spares-m2``). The deepest point of that read
region, under its pin rows, then lies 320 um from the nearest place where a
cluster fits, so a reach under about 335 um cannot be met at all. We chose
380 um, which leaves room beside that point for two or three clusters. At
380 um one level of spare logic costs 0.79 ns, which the paths with more
than that take at full reach: on 2.1 every group above but the ``out_stream``
pointers, on 2.2 ``clkctl`` (0.03 ns to spare) but not the event counters of
``ahb_regs``'s core half, which need a cluster within about 300 um (0.67 ns).
Two levels (1.00 ns) fit the paths with more than 1 ns. The ``out_stream``
column gets a reach of 150 um, where one level costs 0.44 ns against its
0.52 ns on 2.1. A two-level change on the tight paths needs a cluster nearer
than the reach, or a change that replaces a level rather than adds one. A new term from a distant source (``fus_ready`` at the
east pins, the busy flags of the units) takes a spare buffer in each cluster
on its way, about one for every 380 um. Note that ``clkctl`` does not all
stand at the clock root: placement puts its step register near the units
whose busy flags it reads.

Distance counts in Manhattan measure from a cluster's centre. A staggered
grid suits it: rows one reach apart, clusters two reaches apart along a row,
every other row shifted by one reach, so that the diamonds of reach around the
clusters tile the plane and a cluster covers 2R^2, twice what a square grid
gives. The layout script lays that grid over each domain's area at 32 phases
(a quarter reach apart), moves each grid point to the nearest place where a
cluster fits, adds a cluster wherever the keep-outs, the domain's edges and
the shorter reach of the ``out_stream`` column leave a point beyond reach, and
keeps the phase that needs the fewest clusters. On this floorplan the
keep-outs decide most of the count: the macro rows, the replica block and the
state read regions leave the core_clk area in strips, and most clusters are
added along them rather than set by the grid.

A domain's area is where its logic stands. core_clk logic stands in every
row, the FIFO read side in the west column included. The adc_clk area is the
``u_adc_capture_u_adc_fifo`` region and the rows within 20 um of the centre
of any adc_clk flop outside it (its reset synchronizers stand at the clock
root), and the hclk area likewise the ``u_ahb_regs`` region and the rows
around its flops outside it. The grid is laid after global placement, which
can leave a flop inside a macro's halo; legalization then moves it out at some
side, so such a flop counts as the rows within 20 um of that blockage. A
cluster of any domain may stand wherever it fits. On the 3.0 layout of
``nueces_csc`` (``release-3.0c-512``) the grid gives 35 clusters, 1,330 cells:
25 for core_clk (144.1 um of 150 at the worst point, in ``out_stream``), seven
for adc_clk (353.8 um of 380) and three for hclk (373.4 um of 380).

In build ``spares-m4`` the grid gives these clusters, 1,178 cells in all:

========== ============ ============ ======= ==============================
domain     on the grid  added        total   worst point from a cluster
========== ============ ============ ======= ==============================
core_clk   8            16           24      144 um of 150 (``out_stream``)
adc_clk    3            1            4       354 um of 380
hclk       2            1            3       365 um of 380
========== ============ ============ ======= ==============================

The first core cluster stands at the ungated gate, as the taps below need.

Ties, taps and scan
~~~~~~~~~~~~~~~~~~~

Every spare input is tied low by a ``sg13g2_tielo`` of its own cluster, eight
inputs a tie cell (the kit's fanout limit), and every spare output is left
open, as are the diodes. A NAND, NOR or AOI with its inputs low drives high,
the others drive low, and nothing reads them. The spares are placed with
status LOCKED, which no step of the flow releases, and the gates, buffers,
diodes and ties also carry dont_touch, so repair, buffer removal and resizing
pass them by. The flops carry no dont_touch, because the tree builder stops on
one (ODB-0370); a check after every stage finds each spare by name, master
and place instead.

A spare flop's D, scan input (SCD) and scan enable (SCE) are tied low from the
start. Its reset pin (RESET_B) is a load of the nearest net of its domain's
main reset (``u_core_rst_sync``, ``u_adc_rst_sync`` or ``u_bus_rst_sync``)
from placement on, so the reset buffering counts it and an ECO finds the
flop's reset already in place. Timing repair can hang such pins on a buffer or
inverter of their own whose branch reaches logic but no flop of the domain,
and the clock tree report does not count that as the domain's reset. After the
repair of the tree stage, after global route's repair and in the ECO stage,
the flow therefore moves every spare reset pin left on such a branch back onto
the nearest leaf of its domain's main reset that has a free load and gains no
slew, capacitance or fanout violation from it, and removes a buffer or
inverter that is left driving nothing. With its clock and D low, the reset
only clears a flop that is clear. An adc spare's reset therefore follows the
adc reset, which the adc_clk loss hold asserts, like the capture flops beside
it. An ECO flop that needs another reset (the FIFO read side's, the
heartbeat's) must move its reset pin to a net of that reset with a free load.

The clock pin builds the tap. While the trees are built, each spare flop is a
sink of one clock branch of its domain: in an adc or hclk cluster all four on
that domain's tree, in a core cluster all four on the root-gated tree below
``u_core_root_gate``, except that a core cluster within reach of a sink of the
ungated branch (``clkctl``, ``clk_monitor``, the reset synchronizers and the
valid mask, near the clock root) puts flop 3 on that branch below
``u_core_free_gate``. The tree builder therefore builds the spare flops into
leaves, balanced with every other sink. Right after the tree is built, the
tree hook ties each spare flop's clock low. Each of those leaves then has a
free load, so the kit's fanout limit of 8 still holds when an ECO joins the
flop again. The builder can hang a cluster's flops on a leaf whose pins lie
beyond the tap reach, so the hook then chooses the taps as the long part does
for a tree built without spare sinks: on each branch of the cluster's domain
the nearest net ahead of the leaf clock gates with fewer than eight loads, no
repeater load and a pin within 150 um, and where there is none, a leaf of its
own placed at the cluster, a copy of the nearest leaf buffer whose parent net
has a free load, driving nothing and kept from repair. ``spare_taps.txt``
beside the tree database names the first tap of its cluster's main branch for
each spare flop. A spare flop is never a clock sink or a chain member until an
ECO connects it.

A tap is a leaf net of a branch with fewer than eight loads, and the clock
tree report asks each cluster for one within its reach on every branch of its
domain (on the ungated branch only where the cluster reaches one of its
sinks), and for every spare flop's reset pin on a reset net whose tree clears
flops of the cluster's domain. On the gated tree the nearest tap is within
about 70 um of a cluster. Where a branch has few sinks (the ungated branch,
hclk outside its region) the tree builder grouped spare flops of neighbouring
clusters into one leaf, which may stand a few hundred microns from a cluster.

To use a spare flop, an ECO connects its clock pin to the leaf that
``spare_taps.txt`` names for it, or to the nearest tap of the same branch that
the clock tree report lists for the cluster. On the leaf it left the flop
stands where the tree builder balanced it; on a leaf of its own it takes that
leaf's arrival. The clock tree report gives, at each corner, the arrival at the taps and the skew and insertion with a
spare on the earliest and latest tap. The wire from a distant tap adds to
that, about 0.05 ns for 300 um on a leaf buffer.

=========== ======= ================ ================ ================
branch      corner  skew of the      with a spare on  insertion, also
                    branch's sinks   the earliest tap with a spare
=========== ======= ================ ================ ================
core gated  slow    0.453 ns         0.509 ns         2.663 ns
core gated  typical 0.288 ns         0.318 ns         1.683 ns
core gated  fast    0.199 ns         0.216 ns         1.120 ns
core free   slow    0.029 ns         0.029 ns         2.611 ns
adc_clk     slow    0.028 ns         0.028 ns         1.499 ns
hclk        slow    0.028 ns         0.028 ns         1.045 ns
=========== ======= ================ ================ ================

(build ``spares-m4``, functional mode, sign-off's extraction; the shift mode
gives the same skews, and scan_clk's insertion is 2.529 ns of 2.7 at the slow
corner.) A spare on the latest tap changes neither figure, since it stands
within the branch's spread. Skew is taken over a branch's own sinks here; over
all of core_clk the report gives 0.453 ns at the slow corner, so a spare on the
earliest gated tap leaves 0.09 ns of the 0.6 ns budget. On the 3.0 layout of
``nueces_csc`` (signed off as ``release-3.0c-512``, slow corner, the hand-off
extraction) the gated branch has 0.429 ns, 0.481 ns with a spare on its
earliest tap and 2.490 ns of insertion. hclk's earliest tap there is at
0.990 ns against 1.035 ns at its latest, and a spare on it leaves hclk's skew
at 0.056 ns.

The spare flops stay out of the scan chains, and an ECO flop stays unscanned:
its scan enable and scan input keep their ties. Stitching it into a chain by
metal would break a chain link and lengthen that chain by one, which changes
the tester's shift program, for four flops out of 7,684. The scan scripts know
the spares by their name pattern, count them apart and leave the chains'
lengths as they are.

Revision bits
~~~~~~~~~~~~~

``ID`` bits 7:0 hold the revision, 0x01 in 2.2. Each bit comes from a
``sg13g2_tiehi`` and a ``sg13g2_tielo`` of its own (``revision_ties`` in
``ahb_regs``), and is wired to the one that gives its value. The other cell of
the pair drives nothing. Synthesis and the floorplan step keep all sixteen
cells and their nets (dont_touch), so neither dead-logic removal nor tie
fanout repair takes them, and the layout places each pair side by side where
global placement put the bit's tie, locked. A revision change by metal then
moves a bit's wire from one cell of its pair to the other, a few microns away.
``ID`` resets and reads as before (0x4E430101), and 0x4E430102 in revision
0x02 (Revision 0x02 below). Release 3.0 builds the revision 0x03 into the
ties of both parts and takes the part code in bits 15:8 from ``BINS``, so
``nueces_csc`` reads 0x4E430103 and ``nueces_csc_long`` 0x4E430203. The part
code is no tie pair, because a metal change never turns one part into the
other.

Cost
~~~~

The spares of build ``spares-m4`` cost this (sign-off records ``record-2.2-120``
and ``record-2.2-133``):

=============================== ==================================================
item                            cost
=============================== ==================================================
cells                           1,178 (31 clusters), not counted in the synthesized
                                51,736
area                            17,436 um2, 0.55% of the core
starting utilization            58.6% without them, 59.1% with them
leakage in the workload         0.19 uW of the block's 62 uW (typical corner)
switching                       none, every input is tied
clock tree                      9.85 mW at 120 MHz and 10.87 mW at 133 MHz, 0.39
                                and 0.58 mW more than in 2.1
block power in the workload     39.22 mW at 120 MHz, 43.28 mW at 133 MHz (2.1:
                                38.83 and 42.84 mW)
=============================== ==================================================

The spare flops were sinks while the trees were built, and the trees came out
deeper than in 2.1: core_clk's insertion is 2.663 ns at the slow corner
against 2.178 ns, and scan_clk's 2.529 ns of its 2.7 ns limit against
2.374 ns.

Depth of the trees with the spare sinks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the spare flops among its sinks, the tree builder built a different
core_clk tree (run record 27). Of the 0.485 ns that core_clk's
insertion grew from 2.1 to 2.2, 0.394 ns lies in the trunk from the core_clk
pin to ``u_core_root_gate``. Its two buffers are ``sg13g2_buf_4`` in 2.2
(``sg13g2_buf_16`` in 2.1) on about 1,610 um of wire instead of 1,360 um,
and the root gate reaches the clock at 0.956 ns instead of 0.562 ns. The other
0.091 ns lies below the root gate, where the tree has one more H-tree level of
single repeaters on branches up to 705 um long. scan_clk enters the core tree
at the mux and so misses the trunk. It grew by 0.064 ns up to the root gate and
by the same 0.091 ns below it. The spare flops hang on 27 leaves of the last gated level
(level 11, the flops at 12), 5 to 217 um from their leaf buffer, and two of
those leaves carried spares only. Built again on the 2.2 placement without the
spare sinks, the same settings give 2.530 ns on core_clk and 2.560 ns on
scan_clk, estimated from placement, against 3.052 ns and 2.815 ns with them.

A later base release can build the trees without the spare sinks and give
the clusters their taps afterwards. Scaled by 2.2's ratio of signed-off to
estimated insertion (0.873 for core_clk, 0.898 for scan_clk), that is about
0.45 ns and 0.23 ns, so about 2.21 ns on core_clk and 2.30 ns on scan_clk of
its 2.7 ns. Without spare sinks, 7 of the 31 clusters have no tap within
150 um, and a spare on the earliest gated tap would take the skew to 0.639 ns,
so the tree hook must join those clusters' flops to the nearest leaf of their
branch with a free load, or add leaves for them. That gives back part of the
gain. Keeping the trunk at the strength of 2.1 alone would gain 0.394 ns on
core_clk and nothing on scan_clk. Both changes move cells and wires in the
base layers, so neither fits a metal-only ECO.

Metal-only ECO procedure
~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only revision keeps the base layers of 2.2 exactly as they are and
changes only metal and via masks, so one set of base masks carries every
revision. ``make`` rebuilds the 2.2 layout from the 2.2 sources and then runs
the ECO stage on it. The RTL and bench changes of a revision go into a patch
under ``eco/``, which make applies to a copy of the sources. The copy's
synthesis gives the netlist that sign-off's ``equiv`` compares with the ECO's
final netlist, and its RTL is what ``rtl`` compares with. ``rtl/`` and ``tb/``
keep 2.2.

The stage, in ``eco/``:

1. Base check. The rebuilt 2.2 final DEF must have the SHA-256 sum of the
   release run ``release-2.2`` (ca273a75...ac888), since a rebuild on other
   tool versions need not give the same layout. The GDS is streamed from the
   DEF and holds its date of writing, so GDS files are compared layer by
   layer, never by their sums.
2. Mapping. ``eco/spare_map.txt`` is written by hand, row by row: which spare
   pin joins which net, with that net's loads and routing layers in 2.2, and
   which tap a used flop's clock joins. No tool computes it. The rules are
   below. ``eco/check_map.py`` compares the table's loads and layers with the
   2.2 DEF and checks the rules, so a stale figure stops the stage.
3. Connection (``eco/connect.tcl``). Each row's pin leaves its 2.2 net and
   joins its new one. A pin that is not on the net the table gives for 2.2
   stops the stage. Every net whose pins changed loses its wiring. No cell is
   added, removed, moved or resized.
4. Routing with the other nets held. The router moves neighbours and clock
   trunks whatever their wire type, so the changed nets are routed in a
   scratch session of their own. ``eco/hold_nets.py`` turns every other routed
   net of the patched DEF into a special net whose wires keep their shapes.
   ``eco/route_changed.tcl`` routes the changed nets globally and in detail on
   Metal1 to Metal4, with the held nets as fixed metal, and checks the
   antennas. ``eco/splice.py`` then copies only the changed nets' wiring into
   the patched DEF and stops on a changed net left unrouted or wired on a held
   layer. Every other net keeps its 2.2 statement byte for byte.
5. Final steps. The spliced DEF becomes the database of a flow variant of its
   own (``rev02_final``), where the flow's final report and GDS steps run, and
   the hand-off views are written for each grade.
6. Comparisons. ``eco/compare_gds.py`` compares the 2.2 and ECO GDS layer by
   layer and lists the masks that changed. ``eco/compare_def.py`` lists the
   nets whose wiring or pins changed, by class (functional, clock tap, tie,
   revision), and checks that they are exactly the table's.

Rules for the mapping:

* Flops come from the three hclk clusters only (12 flops), because a spare
  flop's tap and reset are those of its own cluster's domain. A used flop
  keeps the reset net that 2.2 gave it, joins the tap that ``spare_taps.txt``
  names for it, and keeps its scan pins tied, so it is not scanned. Gates may
  come from any cluster within reach.
* A net may be joined only while it has fewer than 8 loads, the kit's fanout
  limit. A full net gets a spare ``sg13g2_buf_4`` that takes some of its loads
  by metal, and that buffer's level is timed.
* Clusters are chosen by reach and by the slack of the paths
  (``make register-slack``, ``make spare-delay``).
* No delay cell can be added, so hold on the new paths must be met with the
  spare cells as placed, with a spare buffer or an inverter pair where a
  margin is short.
* Metal5 carries signals as well as the SRAM straps, so holding it is a
  choice to save masks, not a grid rule. No wire, via or fill changes on Via4,
  Metal5, TopVia1, TopMetal1, TopVia2 or TopMetal2. A changed net whose 2.2
  wiring uses Via4 or Metal5 would have to keep that wiring and gain only its
  new branch, so the mapping avoids such nets.
* A new wire that breaks the antenna rule takes a spare diode of its cluster
  by metal. The diode's pin then joins the net, and the table says so.

Sign-off runs the configurations ``nueces_csc-eco`` (120 MHz) and
``nueces_csc_133-eco`` (133 MHz) from the patched copy, with the grades'
locked limits and the common settings. Their ``[frozen]`` table starts from
the 2.2 final DEF of the same build, keeps ``base_layers``, ``pins`` and
``outline``, and holds the six layers above. Their goals bound
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0
and ``nets_rerouted`` at the count of changed nets in the table. They add no
exception, waiver or limit to those of 2.2.

Revision 0x02
~~~~~~~~~~~~~

This is how release 2.3 carried the change on the 2.2 layout. From release
3.0 the sources hold it (Registers and waits on the core). Release 2.3 is
rebuilt from its own commit, which holds the patch.

Revision 0x02 bounds the COMMAND write's wait on the core and reports either
time-out in IRQ_STATUS bit 3 (interface, Waits on the core). In ``ahb_regs``
the window wait counter now counts in the window phase and in the stall phase
after the window start, and clears in every other cycle. The stall phase
holds a COMMAND write that waits behind a pending transfer, so a next phase
of STALL from STALL with the count at 511 becomes ERROR_FIRST. Only a COMMAND
write can stay that long in the stall phase, because the other stalls end
with ``hrst_n`` or after one cycle. A wait that ends in ERROR in its 512th
cycle sets CORE_TIMEOUT. IRQ_ENABLE bit 3 and ``irq`` follow the form of bits
0 to 2, and ``ID`` bits 7:0 read 0x02.

The 2.2 netlist already holds most of that logic, so the change is small in
cells: 18 spare gates and 2 spare flops of three clusters next to the bus
registers, and pin changes on 53 nets.

=============== ================================================ ==================================
cluster         used                                             function
=============== ================================================ ==================================
spare_hclk_01   flops 0 and 1, four NAND2, one NOR2, one MUX2    CORE_TIMEOUT and IRQ_ENABLE bit 3
                                                                 with their set, clear and write
                                                                 terms
spare_core_22   one NAND2, one NOR2, two AOI21, one OAI21        counter enable, command time-out
                                                                 in next phase bits 1 and 2
spare_core_15   two NAND2, one NOR2, two AOI21, two inverters    ``irq`` and read data bit 3
=============== ================================================ ==================================

In the counter, the 2.2 net that tells the nine count bits "not in the window
phase" gets a new driver, an AOI21 of "stall without a window start" and
"window". The count bits' hold terms are forced off through one input of
their shared gate, which joins a tie net of the cluster, and bit 8, which took
the window decode directly, takes the new enable through the existing
inverter of that net. Revision bit 1 moves to its tie-high cell. Revision bit
0 moves to the tie-low cell of bit 1, because the pin of its own tie-low cell
lies under a Metal2 wire of a neighbouring net that the ECO must keep. The
table in ``eco/spare_map.txt`` is the full mapping.

A metal-only change cannot remove a cell, so the 2.2 cells that the new logic
replaces stay in the layout. Their outputs are left open or their inputs held,
and they draw leakage only:

========================================== =============================================================
cells                                      state in revision 0x02
========================================== =============================================================
``_05962_``, ``_09836_`` (inverters)       output left open, input still on ``_01015_`` and ``_05343_``
``rebuffer15142`` (inverter)               drives ``net15134``, which has no load any more
``_09940_`` (NAND2)                        one input on a tie net, so its output is constant 1, and the
                                           hold terms of the count bits behind it (``_09941_``,
                                           ``_09942_``, ``_09943_``, ``_09945_`` and the inputs of
                                           ``_09947_``, ``_09949_``, ``_09951_``, ``_09952_``,
                                           ``_09954_``, ``_09956_``, ``_09981_``) are constant
``g_bit[0].u_high``, ``g_bit[0].u_low``    revision bit 0's pair drives nothing
========================================== =============================================================

The constant nets make the stuck-at faults on them redundant. The two used
flops are not scanned, since their scan pins stay tied. In shift mode they take
scan_clk through the hclk mux and load functional data, so their state at
capture does not come from a chain. Besides the flops' own logic, this hides
part of the 2.2 interrupt logic from scan test: the ``irq`` flop sees bits 0
to 2 only while CORE_TIMEOUT or IRQ_ENABLE bit 3 is known to be 0, so the
stuck-at-1 faults behind ``_04724_`` lose observability. No metal-only change can put
the flops on a chain without changing the chains' lengths.

Long-fiber part
---------------

``nueces_csc_long`` serves fibers up to 12.8 km. It keeps the 12.5 m bin of
``nueces_csc``, so a pulse has 1,024 bins and a frame 4,096 samples. Both
parts are built from the same sources. The define ``NUECES_LONG`` sets
``BINS`` to 1,024 in ``nueces_pkg`` (Two parts), and ``design_long.json``
names the top ``nueces_csc_long``, the define and the long part's macros. The
ports, widths, clocks, modes, function, registers and targets are those of
``nueces_csc``. The memories, the window map and the outline are its own. The
part is signed off at 120 MHz first (``signoff/nueces_csc_long.toml``).

Figures that differ
~~~~~~~~~~~~~~~~~~~

================================ ============================ ============================ ==========================
figure                           ``nueces_csc``               ``nueces_csc_long``          because
================================ ============================ ============================ ==========================
bins a pulse (B, ``BIN_COUNT``)  512                          1,024                        12.8 km at 12.5 m a bin
frame                            2,048 samples, 512 slots,    4,096 samples, 1,024 slots,  4B samples, one slot a
                                 64 us                        128 us                       bin
``ID``                           0x4E430103                   0x4E430203                   part code from ``BINS``
bin bits of counters and         9                            10                           ``BINS`` (Two parts)
addresses
trace RAMs                       2P 512x32                    2P 1024x32                   one word a bin
state RAMs                       1P 512x64 each               two banks of 1P 512x64 each  the one-cycle state read
SRAMs, macro area                10, 1.015 mm2                12, 1.770 mm2                (Memories of the long
                                                                                           part)
trace windows                    0x2000 + 0x800k              0x2000 + 0x1000k             1,024 words a window
state windows                    0x4000, 0x5000               0x6000, 0x8000               1,024 words of 64 bits
ERROR from                       0x6000                       0xA000                       end of the map
fusion read window W             257 to 512 slots             769 to 1,024 slots           B - (max OFF - min OFF)
``fus_ready`` stall absorbed     241 slots (30 us), 496 with  753 slots (94 us), 1,008     W - 16
                                 equal offsets                with equal offsets
pulse period                     64 us                        128 us                       B slots of 125 ns
outline                          2295.84 x 1459.08 um         its own                      (Outline and floorplan)
================================ ============================ ============================ ==========================

Everything else is the same in both parts, and the sections below show it for
the figures that could have grown with the bins.

Memories of the long part
~~~~~~~~~~~~~~~~~~~~~~~~~

The long part has twelve SRAMs. The replica RAMs stay as they are, each trace
RAM holds 1,024 words in one macro, and each state RAM is two banks of the
2.x macro, chosen by the top bit of the bin (bit 9):

======================== ================================= ================ ==========================================
instances                macro                             size (um)        use
======================== ================================= ================ ==========================================
``u_replica_0`` .. ``3`` RM_IHPSG13_1P_256x16_c2_bm_bist   236.8 x 118.78   as in ``nueces_csc``
``u_trace_0`` .. ``3``   RM_IHPSG13_2P_1024x32_c2_bm_bist  685.49 x 385.37  port A one write a slot, port B fusion
                                                                            and window reads, read over two cycles
``u_state_lo``,          RM_IHPSG13_1P_512x64_c2_bm_bist,  784.48 x 191.34  bank 0 for bins 0 to 511, bank 1 for 512
``u_state_hi``           two banks each                    each bank        to 1,023, one read and one write a loop
======================== ================================= ================ ==========================================

The macros take 1,769,587 um2 (1.770 mm2), against 1,015,314 um2 in
``nueces_csc``. The figures that decided the choice are from the kit's SRAM
Liberty files (``libs.ref/sg13g2_sram/lib``) and LEF. The clock to output is
``A_CLK`` (``B_CLK`` for port B) to ``DOUT`` at the slow corner
(``slow_1p08V_125C``) with the smallest input slew and load of the table, rise.
The energies are the ``A_CLK`` internal power of a read (``MEN``, ``REN``) and
of a write (``MEN``, ``WEN``) at the typical corner (``typ_1p20V_25C``), where
sign-off's power check runs:

================================ ================= ========== =========== ============ ============ ============
macro                            size (um)         area (um2) clock to    derated      read, typ    write, typ
                                                              output,     x 1.05
                                                              slow
================================ ================= ========== =========== ============ ============ ============
RM_IHPSG13_1P_512x64_c2_bm_bist  784.48 x 191.34   150,102    6.42 ns     6.74 ns      68.90 pJ     80.02 pJ
RM_IHPSG13_1P_1024x64_c2_bm_bist 784.48 x 336.46   263,946    7.27 ns     7.64 ns      91.83 pJ     110.92 pJ
RM_IHPSG13_2P_512x32_c2_bm_bist  685.49 x 219.77   150,650    6.56 ns     6.88 ns      36.01 pJ     42.32 pJ
RM_IHPSG13_2P_1024x32_c2_bm_bist 685.49 x 385.37   264,167    7.41 ns     7.78 ns      48.27 pJ     58.92 pJ
RM_IHPSG13_1P_256x16_c2_bm_bist  236.8 x 118.78    28,127     4.99 ns     5.24 ns      14.19 pJ     18.46 pJ
================================ ================= ========== =========== ============ ============ ============

The same files give the idle macro no clock power (every enable low) and a
leakage of 0.05 to 0.79 uW at the typical corner, so a bank that is not
addressed costs next to nothing.

The state read decides the state RAMs. It is a one-cycle path inside the
fusion loop, from the macro's clock to the wrapper's read-data register, and
in 2.1 it had +0.301 ns at global route at 7.5 ns (``closure-m7``, run record 22).
At 8.333 ns the same path gains the 0.833 ns of period and loses 0.025 ns of
uncertainty, so it would have +1.11 ns. A 1P 1024x64 macro is 0.86 ns slower
to its output (0.90 ns derated), which leaves about +0.2 ns at global route.
That is short of the +0.22 ns by which a RAM read must pass global route to
pass sign-off (Closure plan), so it leaves nothing at sign-off. A second read
cycle is no way out either, because it would make the loop eight cycles, and
two loops must fit a slot while fusion catches up (Schedule). Two banks of the
2.x macro keep the 2.x path. Each bank's ``DOUT`` goes to its own read-data
register, and the bank select, from bit 9 of the loop's bin, is a multiplexer
behind those registers in the cone of stage 4. Stages 4 and 5 had +0.633 ns
at 8.333 ns in the 2.0 trial (``grt-2.0-classes``, run record 20), and the 2.1
closure split them further, so stage 4 can take a 2-to-1 select at 120 MHz. Only the addressed bank
is enabled for a loop or a window access, so the banks draw the energy of one
2.x macro. STATE_CLEAR writes both banks of a half in the same cycle and
sweeps 512 addresses, so it takes about 520 core cycles as in ``nueces_csc``.
A sweep of 1,024 words one after another would take a state window access to
the time-out (Waits against the time-out).

The trace RAMs keep one macro each. Port B is read over two cycles, as in
2.1, and in the long part the two cycles are needed at 120 MHz as well. The
1024x32 macro's 7.78 ns derated leaves -0.03 ns in one cycle of 8.333 ns
before any wire or skew (period less 0.25 ns of uncertainty and the scan
flop's 0.33 ns setup), and 8.31 ns over two. One 1024x32 macro takes
264,167 um2 where two 512x32 banks would take 301,300 um2, and it keeps the
trace words free of a select.

Resets of the long part
~~~~~~~~~~~~~~~~~~~~~~~

The minimum lengths are those of ``nueces_csc``, two core_clk periods for the
core reset, two adc_clk periods for the adc reset and two hclk periods for the
bus reset (Resets). Each reset asserts asynchronously and releases through its
own synchronizer, and none of them sweeps a RAM, so nothing in a reset takes
longer with 1,024 bins. The state and trace RAMs keep their contents through a
reset, and STATE_CLEAR remains the way to clear the state.

Stop drain of the long part
~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the window closes at a stop request, ``clkctl`` starts no more slots and
fusion launches no more loops (core_clk stop). The drain then waits for the
slot in flight through the channelizer and the correlators with its trace
writes, for the loop in flight to write back, for a STATE_CLEAR sweep if one
runs, for the bus side to acknowledge the closing, and for an offered word to
be taken. Fusion does not catch up on the pulse first. The bins it has not
fused stay in the trace RAMs, and the restart's flush abandons the pulse. So
the drain does not depend on the bin count. In the stop runs of release 2.3 at
8.333 ns (seed 21, run record 29, ``reports/stop_restart_2_3_excerpt.txt``) a stop
was acknowledged 240 ns after its request, and 4,430 ns after it when the
request met a STATE_CLEAR sweep (event 7). The long part's sweep covers 512
addresses as well, so the same figures hold for it. Output resumes before the
second frame marker after the restart, which is within 256 us in the long part
against 128 us.

Fusion read window and stalls
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fusion must read bin n of pulse f before any band writes bin n of pulse f+1,
B slots after the same band wrote bin n of pulse f (Fusion timing and the
overwrite rule). The read window is W = B - (max OFF - min OFF) slots, 769
slots at the worst offsets (255 apart) and 1,024 with equal offsets. A
``fus_ready`` stall of S slots is absorbed when S + 16 is at most W (Back-pressure),
which is 753 slots (94.1 us) at the worst offsets and 1,008 slots (126 us)
with equal offsets. The offsets are still 0 to 255 band samples, so the long
part absorbs 512 slots more in both cases. Fusion catches up at two bins a
slot, as in ``nueces_csc``, so a stall of S slots takes S slots to recover.

Pulse period and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot is four samples, 125 ns at 32 MHz, or 15 core cycles on average, and
it gives one fused bin once the pipeline is full, whatever the bin count. The
long part therefore emits a fused bin every 15 core cycles, as
``nueces_csc`` does, and its goal is the same, ``bin_cycles`` at most 15.0
in the workload (four adc periods over the core period, 15.0006 at the nominal
clocks, which the bench prints as 15.00). A pulse is 1,024 bins, so the pulse
period is 128 us (7,812.5 pulses a second) against 64 us. The loop keeps its
seven cycles, so fusion still fuses two bins in 14 cycles while it catches up.

Waits against the time-out
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every access that waits on the core ends in ERROR after 512 counted hclk
cycles (Registers and waits on the core). The counter only guards against a
core_clk stopped without the handshake, so no legal access may reach it. At
the nominal clocks (core_clk 120 MHz, hclk 60 MHz) 512 hclk cycles are 1,024
core cycles, and at 133 MHz about 1,137. Only one wait grows with the work of
the core over all bins, the state window behind STATE_CLEAR. Its length is
set by the addresses swept, not by the bins, so it is the same in both parts.

A window access runs through these steps once its first wait state has
toggled the request:

#. The request crosses into core_clk, at most three core edges.
#. ``ahb_regs_core`` passes it through ``u_live_sync``, notes it and issues it
   to the RAM's owner, four edges.
#. The owner (``corr``, or ``fuse`` for the trace and state RAMs) registers
   it, one edge.
#. The owner holds it for W core cycles until its RAM has a free cycle.
#. The RAM access and its read data, four edges.
#. The answer toggles back, one edge, and crosses into hclk, where the answer
   flag is registered, at most four hclk edges.

That is 13 + W core edges and four hclk edges. At 120/60 MHz an access
therefore ends within 5 + (13 + W) / 2 counted cycles, rounded up. A COMMAND
write that waits behind a pending transfer has no W. The core acknowledges a
transfer as soon as it arrives and acts on it later (an APPLY at the next
marker, a STATE_CLEAR by its sweep), so the write waits for one round trip:
three core edges to cross, four to pass ``u_live_sync``, take and acknowledge
it, three hclk edges back and one to leave the stall, at most 8 wait states.

=================================== ========================== ========================== ===================
wait                                W, ``nueces_csc``          W, ``nueces_csc_long``     counted cycles at
                                                                                          120/60 MHz, both
=================================== ========================== ========================== ===================
replica window against the          up to TAPS at any tap      the same                   16 with 8 taps, 20
correlator's reads                  count (below)                                         with 16
trace window against a loop's read  up to 3 (the launch cycle, the same                   13
and a port A write                  the next one, a port A
                                    write of the same word)
state window behind a loop while    up to 8, since a pending   the same                   16
fusion catches up on a pulse        state access holds back
                                    the next launch and waits
                                    for one loop only
state window during STATE_CLEAR     up to 513, the rest of a   up to 513, both banks      268
                                    sweep of 512 addresses     swept together (1,025 for  (524, over 512)
                                                               a sweep of 1,024 words)
window access across a flush        a flush lasts one cycle    the same                   as above
                                    and leaves a pending
                                    access in place
window access when a stop starts    served as above, and the   the same                   as above
                                    drain waits for it (close
                                    acknowledge), not the
                                    other way round
COMMAND write behind a pending      none, one round trip       the same                   at most 8
transfer (APPLY, STATE_CLEAR, the
reload after a core reset)
=================================== ========================== ========================== ===================

The longest legal wait is a state window access that arrives just after
STATE_CLEAR has started its sweep, 268 of the 512 counted cycles in either
part, 244 to spare. At 133 MHz the core's part
takes 0.45 hclk cycles a core cycle instead of 0.5, so the same wait ends
within 242 cycles. Note that the sweep is why the long part writes both banks
at once, because sweeping 1,024 words one after another would take 524
counted cycles at 120 MHz, past the time-out, while the same RAMs at 133 MHz
would still end at 473.

A replica window access waits for a correlator's reads. A correlator reads
its taps one a cycle in the TAPS cycles after its slot arrives, and ``corr``
launches a pending access only in a cycle that no read follows
(``win_launch``), so an access that arrives with a slot waits TAPS cycles.
Slots start at least 14 cycles apart (Slots), also while the core works off a
backlog of samples, as after a stop withdrawn before its acknowledge or with
an adc_clk up to 7% fast. A single MAC is built only up to 13 taps, so every
slot leaves a free cycle before the next one. From 14 taps the reads of a pair
start with its second slot and the next pair's reads two slots later, which
leaves at least 28 - TAPS free cycles a pair (12 with 16 taps). W is therefore
at most TAPS at every tap count and slot spacing, and 5 + (13 + 16) / 2
rounded up gives 20 counted cycles at 16 taps.

Nothing else on the bus waits for core work. The drain before a stop can last
as long as a STATE_CLEAR sweep, but the window closes at the stop request, so
a new window access, APPLY or STATE_CLEAR answers ERROR at once, and a COMMAND
write that waits behind a transfer when the window closes ends either at once
or with that transfer (interface, Where requests meet). The drain does not make
fusion catch up on the pulse (Stop drain of the long part), and a flush is one
cycle in every unit. A time-out therefore always means a core_clk that
stopped without the handshake.

Power of the long part
~~~~~~~~~~~~~~~~~~~~~~

The long part has the goal of ``nueces_csc``, at most 47.4 mW in the
testbench's workload at the typical corner. Most of the block's power follows
the slot rate, which the bin count leaves alone. Every unit does the same work
a slot, and only the RAMs, the bin counters and the wires of a wider die
change. We start from release 2.2 and these records:

=============================================== =================================== ===============================
figure                                          value                               source
=============================================== =================================== ===============================
block at 120 MHz, release 2.2                   39.22 mW, clock trees 9.85 mW       ``record-2.2-120`` (run record 26,
                                                                                    and Cost under Spare cells
                                                                                    and metal-only ECOs)
by domain in 2.2, flops and tree                core_clk ungated 10.71 and 6.36 mW, integration notes, Power
                                                gated 7.78 and 2.52 mW, hclk 0.97
                                                and 0.58 mW, adc_clk 0.58 and
                                                0.39 mW
the rest, 2.2                                   combinational 7.41 mW, RAMs         integration notes, Power
                                                1.93 mW, leakage 0.06 mW
by unit, 2.0 RTL on the frozen outline          ``chan`` 7.67, each ``corr`` 2.05   ``gated-outline`` (run record 17)
                                                to 2.14, ``fuse`` 4.97,
                                                ``ahb_regs`` 2.86, ``adc_fifo``
                                                0.88, ``out_stream`` 0.34, each
                                                state RAM unit 0.34 to 0.36, each
                                                replica 0.49 to 0.52, each trace
                                                0.15 to 0.16, trees, fill and
                                                port buffers 9.77 mW
by unit, 2.1 closure at 7.5 ns before fusion's  ``chan`` 10.25, each ``corr`` 2.93, ``record-m5-133`` (run record 22)
leaf gates                                      ``fuse`` 6.08, trees and gates
                                                11.56 mW
spare sinks in the trees                        0.39 mW at 120 MHz (2.2 against     Spare cells and metal-only
                                                2.1)                                ECOs, Cost
a flop that sees every edge, a gated flop,      6.1, 1.6 and 2.4 uW at 120 MHz      ``power-base`` and ``gated-1``
a leaf gate                                                                         (Power, Clock gates)
=============================================== =================================== ===============================

The changes against 2.2 at 120 MHz:

=============================================== ================== ================================================
change                                          mW                 derivation
=============================================== ================== ================================================
trace RAMs, 1024x32 instead of 512x32           +0.92              one write and one read a slot, 8 million slots a
                                                                   second, (16.60 + 12.26) pJ more each at the
                                                                   kit's typical energies, four RAMs
state RAMs, two banks a half                    0                  one bank is enabled for each access, at the
                                                                   energy of the 2.x macro
second read-data register of each state half    +0.24              128 gated flops and 16 leaf gates that load
                                                                   only with their bank
one more bin bit in the counters and addresses  +0.1               about 10 flops on every edge and 10 gated
trees built without the spare sinks             -0.39              as 2.1
wider die, 18 to 36%                            0 to +5.31         a bound that grows the ungated core_clk, hclk
                                                                   and adc_clk trees (7.33 mW) and the
                                                                   combinational power (7.41 mW) with the width
total                                           40.1 to 45.4       against 47.4 mW
=============================================== ================== ================================================

The wide-die row is a bound, not an estimate. The leaf level of every tree
drives the same sinks at the same row density, and most combinational power
is in the multipliers, whose wires stay within their regions. Only the upper
tree levels and the nets that cross the die (the trace words into fusion, the
window and configuration buses) grow with it. Even the bound leaves 2.0 mW of
the goal.

Note that these figures are in the terms of sign-off's power check, in which
the goal was set (80% of release 1.1 in the same workload). The check does
not charge each RAM access at the energy that the kit's Liberty gives for it.
At those energies the accesses of ``nueces_csc`` while streaming (TAPS = 8
replica reads, one trace write and read, and one state read and write in each
half, every 125 ns) come to 8.52 mW for the ten macros, against the 1.93 mW
that the check gave 2.2's RAMs. The units of ``gated-outline`` show the same
gap. A trace RAM unit drew 0.15 to 0.16 mW, wrapper included, where its macro
alone takes 0.63 mW at the kit's energies, and a state RAM unit 0.34 to
0.36 mW against 1.19 mW. We have not traced how the check weights the
macros' conditional clock-pin energies. At the kit's energies the long part's
twelve macros take 9.45 mW, 0.92 mW more than ``nueces_csc``'s, so a supply
budget for the chip should add about 6.6 mW to the check's figure for either
part. The trace row of the table above takes the full 0.92 mW, which is more
than the check will charge.

Clock trees of the long part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trees are built on the first placement of the long part, so these figures
are estimates to check the budgets against beforehand. The budgets are 3.0 ns
of insertion on core_clk, 2.7 ns on the others, 0.6 ns of skew a domain and
0.5 ns of slew, all at the slow corner. They start from release 2.2 (integration notes,
Clocks; run record 26) and from the trees that run record 27 built on the 2.2 placement
without the spare flops as sinks. The long part builds its trees that way and
joins the spare clusters to their taps afterwards.

A wider die adds wire between the clock pins, the clock root at the register
centroid and the farthest sinks. The trunks that run record 27 traced give the cost
of that wire, 0.311 ns over 1,302 um with two ``sg13g2_buf_16`` in 2.1 and 0.595 ns
over 1,465 um with two ``sg13g2_buf_4`` in 2.2, so 0.24 to 0.41 ns a
millimetre. A die 18 to 36% wider than 2295.84 um adds 413 to 827 um. The
trace RAMs are 165.6 um taller, so the macro rows push the central channel up
to 166 um further from the north and south edges, unless the floorplan makes
the channel lower.

========== ============== =============== ============================== ============== ======
clock      2.2, signed    without spare   added reach                    long part,     budget
           off            sinks                                          estimate
========== ============== =============== ============================== ============== ======
core_clk   2.663 ns       about 2.21 ns   413 to 827 um, since the pin   2.31 to        3.0 ns
                                          is on the east edge and the    2.55 ns
                                          latest sinks lie west of the
                                          root
scan_clk   2.529 ns       about 2.30 ns   207 to 827 um below the root,  2.35 to        2.7 ns
                                          up to 166 um from the south    2.71 ns
                                          pins to the root
adc_clk    1.499 ns       1.437 ns (2.0)  up to 166 um along the west    1.48 to        2.7 ns
                                          column                         1.57 ns
hclk       1.045 ns       1.007 ns (2.0)  up to 166 um from the north    1.05 to        2.7 ns
                                          pins to the bus region         1.11 ns
========== ============== =============== ============================== ============== ======

The figures without spare sinks are run record 27's (the 2.2 trees rebuilt without
them, scaled by 2.2's ratio of signed-off to estimated insertion) for core_clk
and scan_clk, and release 2.0's, which had no spares, for adc_clk and hclk
(run record 17). The low end of each estimate takes the narrow die, the faster wire
and, below the root, half the added width, as when the die grows on both sides
of the root. The high end takes the wide die, the slower wire and all of the
added width on one side.

scan_clk is the clock to watch. It keeps 0.16 to 0.35 ns of its 2.7 ns when
the die grows on both sides of the root, and it reaches the budget when the
die grows 36% on one side. The floorplan should therefore split the added width around
the clock root, and the trial reads scan_clk's insertion first.

Skew does not grow with the die in the same way, because the tree builder
balances the sinks of each domain. In 2.2 core_clk and scan_clk had 0.453 ns,
set by the lead of the ``u_state_hi`` clock pin, which the tree hook bounds so
that the latest sink stays within 0.5 ns of it (integration notes, Clocks).
The long part has four state bank pins under the same hook, so we expect 0.3
to 0.5 ns against 0.6 ns. adc_clk and hclk had 0.028 ns each and stay near
that. The spare taps need care. On the run record 27 tree without spare sinks, a
spare on the earliest gated tap gave 0.639 ns, so the join after the tree must
give each cluster a tap that keeps the skew within 0.6 ns, and the clock tree
report must pass with a spare on every tap it lists.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the long part (run record 30, on the RTL of the freeze below)
gives 52,165 cells and 7,853 registers, 52,152 cells and 813,053 um2 without
the twelve SRAMs. Each state wrapper grows by 268 cells over the 512-bin part:
the upper bank's enables, its 64 read-data flops with their leaf gates, the
bank select and the 64-bit bank multiplexer. With the tie cells that the
floorplan gives every constant pin of the two extra macros, the netlist counts
863,905 um2.

The outline is solved for 56% starting utilization of those cells, the spare
cells and the macros (``flow/long_floorplan.tcl``). The spare cells are laid
only after global placement, so their area is estimated from 2.2's density of
clusters (9.7 a mm2 of core, 562.4 um2 each): 47 clusters, 26,433 um2. With
1,769,587 um2 of macros that is 4,749,866 um2 of core. The north row (two trace
RAMs 10 um apart, the 90 um AHB gap, two state banks 10 um apart) is 3,049.94
um, wider than the 2,670 um that 1.5:1 would ask for, so the row sets the
width:

============================ =====================================
item                         long part
============================ =====================================
core                         3,050.40 x 1,557.36 um (1.96:1)
die, 20 um margins           3,090.72 x 1,602.72 um
die area                     4,953,559 um2 (4.95 mm2)
starting utilization         56.0% with the estimated spares
measured at placement        55.9%, 56.3% with the 37 clusters laid
============================ =====================================

The pins keep the 2.x sides, and every pin row faces the central channel. The
trace RAMs are 165 um taller than in 2.x, so the channel between the trace
rows is 710 um high instead of 900 um. With the replica block under the seam
of the trace columns, the channelizer and the bands could not fit the west
channel (band 0 at 87%), so the replica block stands east of ``u_trace_1`` at
the channel's middle, and the west channel holds the ADC column, the
channelizer and the four band regions as full columns (57%, 57%, 60 to 63%).
The column that 2.x left east of the replica block is thereby gone. East of
the trace columns stand the bus region under the AHB gap (54%), the read
regions of both state wrappers along the pin rows of both banks, each read cone
one bank wide and centred on its pair with the bank select in it, fusion in a
column between the two cones (32%) and ``out_stream`` at the east pins (34%).
About 1 mm2 east and west of the fusion column holds no region, because the
macro row makes the core wider than the logic needs. The clock root stands at
the centre of the core registers' span and is fixed before the tree.

RTL freeze
~~~~~~~~~~

The long part's RTL is frozen at commit add1445, the last change to rtl/
(the core's out-of-reset flag), with the figures above: 52,165 cells and the
outline of 3,090.72 x 1,602.72 um (4.95 mm2) at 56% starting utilization,
which can now join the long part's limits. A later RTL change needs a reason
from a report, a review or a failing test. The mends of the seven defects of
the 3.0 sources (design review, X1 to X7, and W3 and W4) are such changes: on
their RTL the long part synthesizes to 52,618 cells, and the outline stays
(run record 34). So are the mends of the reset races of the RAM write side and
the FIFO read side (X8 and X9), after which it synthesizes to 52,646 cells in
the same outline (run record 35).
