Nueces-CSC design review
========================

The plan was read against the requirements alone, before design work started,
and concrete cases were worked through it to find faults that could be shown.
A second reading of the plan added the cases R1 to R6. Each row gives the
failing case, its severity, the fix that the specification now holds (or the
reason for none), and the bench run (``+test=``) or layout run that covers it.
Every run named passes on the RTL as it stands after the one change made since
the freeze (see RTL freeze in the specification). The layout runs are rows of
the runs table.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - adc_clk 50 ppm fast: fixed 15-cycle slots gain a FIFO word every 5,000
       slots and overflow about every 7 ms
     - serious
     - a slot starts when four samples are present, every unit fits 14 cycles,
       paired MAC from 14 taps (from 15 until X10)
     - ``ppm``
   * - O2
     - band 0 in a deep fade: every estimate referenced to band 0 is zero and
       the fused bin is lost
     - serious
     - phasors referenced to the bin's previous fused value, one 16x16
       estimate a pulse in round robin
     - ``bands``
   * - O3
     - compressed return peaks DELAY samples after the launch point, so each
       frame began with the previous pulse's last bins
     - serious
     - bins and the probe-set switch count from launch point plus DELAY, fusion
       waits on each band's write counter
     - ``apply``, ``workload``
   * - O4
     - ``fus_ready`` low for 2 us drops 8 bins without a flag
     - serious
     - fusion stalls and catches up at two bins a slot, longer stalls drop and
       count the pulse
     - ``stall``
   * - O5
     - a window write to the state RAM inside a loop is overwritten by the
       write-back
     - moderate
     - state window accesses only between loops
     - ``windows``
   * - O6
     - state RAM starts unknown, so the first pulses fuse incoherently
     - moderate
     - STATE_CLEAR before RUN
     - every bench run, and the four-state reset simulation of ``signoff-release``
   * - O7
     - per-band normalization gives weights 1 to 2.8 and steps at powers of two
     - minor
     - one shift per bin, common to all bands
     - the model comparison of every bench run
   * - O8
     - an offset change leaves bins unwritten, and fusion combines stale data
     - serious
     - pulse-valid rule, an offset or probe change is a discontinuity
     - ``apply``
   * - L1
     - the drain ends with ``fus_valid`` high, and the consumer takes the word
       again on every pad edge while the gate is shut
     - serious
     - ``fus_valid`` masked by a flop on the ungated clock
     - ``stop``
   * - L2
     - ``adc_rst_n`` for one adc period mid-stream: the read side reads stale
       entries with no gap flag
     - serious
     - every adc reset source resets the read side through its own
       synchronizer, the gap flop resets to 1
     - ``resets``, ``sweep``
   * - L3
     - a bus reset after an odd number of APPLYs loads defaults into the core,
       a refused window write executes later, a copied register is torn
     - serious
     - both handshake halves cleared by either reset, APPLY sends an applied
       copy, reload after a core reset
     - ``resets``, ``sweep``
   * - L4
     - a window read issued as the gate shuts holds HREADYOUT low for the whole
       stop
     - serious
     - window-closed level at the stop request, ERROR for new accesses,
       time-out in hclk cycles
     - ``stop``
   * - L5
     - BAND_OFFSET[3] changed from 200 to 50: 150 bins of band 3 are never
       written
     - serious
     - as O8
     - ``apply``
   * - L6
     - as O1 at 15 taps: the MAC is busy 15 of 15 cycles
     - serious
     - paired MAC from 14 taps (from 15 until X10)
     - ``ppm`` (at the built tap count)
   * - L7
     - two or three missing adc_clk edges stay under a 16-cycle loss threshold
     - moderate
     - loss after six cycles without an edge, a misplaced marker is a
       discontinuity
     - ``pause``
   * - L8
     - an asynchronous core reset inside a RAM write window writes a torn word
     - moderate
     - RAM-input enables take a synchronous clear only (see R2)
     - ``resets``, ``sweep``
   * - L9
     - at 16 taps a pair of outputs straddles the launch point for an odd offset
     - moderate
     - pair phase follows the offset's parity
     - ``make tap-range`` at 16 taps (all bench runs pass; the built tap count
       is 8, see Size in the specification)
   * - L10
     - an AHB transfer in the first cycle after ``hresetn`` rises completes
       while the slave is in reset
     - moderate
     - address-phase flops on ``hresetn``, wait states until the register file
       leaves reset
     - ``resets``, ``sweep``
   * - B1
     - the plan under-estimated the 16x16 multipliers, giving 59 to 62%
       utilization
     - serious
     - size table corrected, outline derived from the first synthesis
     - size check of ``signoff-release``
   * - B2
     - ungated sinks clocked 1.6 ns before the gated tree fail removal near the
       root
     - serious
     - ungated sinks behind a second gate cell, balanced by the tree builder
     - reset release report of ``signoff-release``
   * - B3
     - RAM data inputs need about 1.05 ns of hold at slow, not 0.85
     - moderate
     - whole-word writes, masks tied high, about 1,000 delay cells budgeted
     - hold slack of ``signoff-release``
   * - B4
     - as O1
     - serious
     - as O1
     - ``ppm``
   * - B5
     - trace RAM port registers fenced to one half give 340 to 680 um wires
     - moderate
     - registers spread along the whole pin edge
     - setup slack of the RAM read paths in ``signoff-release``
   * - B6
     - scan_clk had core_clk's 2.7 ns insertion budget
     - minor
     - scan_clk trunk budgeted separately
     - clock tree report of ``signoff-release``
   * - B7
     - a port B window read of the address that port A writes returns undefined
       data
     - minor
     - the read is deferred by one cycle
     - ``windows``

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - after STATE_CLEAR with the laser off, every update moves q towards zero
       and after 84 pulses every bin stays dead
     - serious
     - phasors unchanged while p is zero, bands summed unrotated when all
       phasors are zero
     - ``bands``
   * - R2
     - a core reset asserting near a write-back can capture the write enable
       with a half-cleared address and write a word to the wrong bin
     - serious
     - only the RAM-input enables are cleared (synchronously), address and data
       registers take no reset, so a write lands whole or not at all
     - ``resets``, ``sweep``
   * - R3
     - an APPLY while core_clk is stopped waits for an acknowledge that never
       comes and holds the bus
     - serious
     - APPLY answers ERROR while the window is closed, a transfer in progress
       completes before the stop is acknowledged
     - ``stop``
   * - R4
     - with offsets {255, 0, 0, 0} and a 40 us stall, a check against band 0
       alone lets fusion mix two pulses
     - serious
     - fusion checks every band's write counter and drops the pulse as soon as
       any band reaches its next unread bin
     - ``stall``
   * - R5
     - a core reset after a half-written configuration activates registers
       that were never applied
     - moderate
     - the reload after a core reset sends the applied copy
     - ``resets``, ``sweep``
   * - R6
     - a core stop withdraws ``fus_valid`` while the offered word has not been
       taken
     - moderate
     - the mask is cleared only at an edge where ``fus_valid`` is low or
       ``fus_ready`` is high
     - ``stop``

Band enable, the first change after release 1.0
-----------------------------------------------

The BAND_ENABLE change (specification, Band enable) was read twice before and
while its RTL was written: once against the requirements with the cases E1 to
E5, and once against the requirements, the specification and the RTL change
with the cases B1 to B10. "Patched bench" means the bench run of the ECO's
patched copy (``make eco-test``), which passed all twelve runs on the patched
RTL. "ECO sign-off" means the sign-off run of the ECO layout with
``signoff/nueces_csc_eco.toml`` (run ``eco-signoff-record``, every group but
DRC) and the project's own reports on that layout (run record 15).

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - BAND_ENABLE 0xE applied before marker f+1 at TAPS 8 and offsets
       0/16/32/48 splits pulse f at a bin that moves with offsets and stalls
     - serious
     - fusion latches the band set when it starts bin 0 of a pulse and keeps
       it for the whole pulse, from the value active at the pulse's marker
     - patched ``apply`` (plain and during a 432-slot stall)
   * - E2
     - corrections to 1.0 that edit layout scripts leave the ECO's start
       database unbuildable
     - serious
     - part A changed only a comment of the layout settings; the rebuilt 1.0
       final DEF is identical to the release run's
     - run ``views-rc``
   * - E3
     - BAND_ENABLE 0x0 or one enabled band with q = (0, 0) reaches the
       unrotated branch and lets disabled bands in; the stop run does not read
       the new register back
     - serious
     - all-zero rule over the enabled bands only; all four off, each band
       alone, an enabled pair at (0, 0), the read-back in stop and resets
     - patched ``bands``, ``stop``, ``resets``
   * - E4
     - the [frozen] placement item counts removed and moved start cells
     - moderate
     - except lists the removed cones and the moved or resized cells by
       group, generated from the stages' reports
     - ECO sign-off, ``frozen`` (392 removed, 6 moved, 43 added to the clock
       trees, all listed; 0 unlisted changes)
   * - E5
     - the router moves neighbouring wires and clock trunks; scan_clk is at
       1.97 of 2.7 ns
     - moderate
     - rerouted-net goal from a global-route trial; skew and insertion of all
       four clocks in the ECO record
     - ECO sign-off, ``goals`` (3,899 rerouted, at most 4,500) and
       ``clocks``; clock tree report on the ECO layout (scan_clk insertion
       2.069 of 2.7 ns)
   * - B1
     - the applied copy is a new register, so the qualified crossing entry
       and the held-data exception do not name it
     - moderate
     - ``applied_band_enable_q`` added to the ECO's crossing list and to
       ``bus_held`` in the patched constraints
     - ECO sign-off, ``crossings`` (14 of 14) and ``exceptions``
   * - B2
     - the older-value path (bin 0 after the next marker) is never run
       without loss at the bench's offsets
     - moderate
     - a BAND_ENABLE change during a stall that holds bin 0 of pulse 5 past
       marker 6
     - patched ``apply``
   * - B3
     - an APPLY near a frame marker lands on pulse f or f+1 and the
       specification did not say which
     - moderate
     - interface row "APPLY against a frame marker": free within 1 us,
       fixed outside
     - not tested: the bench applies far from markers
   * - B4
     - 732 of 753 leaves of the gated core tree are full, so hooking new
       flops onto the nearest leaf stretches a far leaf
     - moderate
     - the ECO groups the new flops by place and hangs new leaf buffers of
       the tree's own kind on inner nets with room and the right polarity
     - ECO sign-off, ``clocks``; clock tree report on the ECO layout. The
       first grouping (8 nearest registers) gave 0.79 ns of slew on a leaf
       across the die; groups now span at most 50 um (14 new leaves)
   * - B5
     - a core_clk register inside ``u_ahb_regs`` put on an hclk chain
       mixes domains; scan enable nets are at the fanout limit
     - minor
     - chain and scan-enable net chosen by clock domain, enable nets with
       room only
     - scan shift on the ECO layout (8 chains, 0 mismatches)
   * - B6
     - "parity of the frame count" did not say where the count starts
     - minor
     - 0 at the segment's first marker
     - specification; patched ``pause`` not extended
   * - B7
     - the convergence note still named all four phasors for the all-zero
       rule
     - minor
     - worded for the enabled bands
     - specification
   * - B8
     - the settled level (1.2 dB) is not what the leading-one arithmetic gives
     - minor
     - stated as the ideal value, with the spread
     - specification
   * - B9
     - ID still reads 0x4E430100, so software cannot tell 1.1
     - minor
     - ID 0x4E430101 in 1.1
     - patched ``windows``
   * - B10
     - E = 0 and the all-zero rule with a disabled band were tested only in
       the model's self-test
     - minor
     - one pulse at E = 0 and re-enable, window-written (0, 0) phasors on
       enabled and disabled bands
     - patched ``bands``

Clock gating and power recovery, release 2.0
--------------------------------------------

The power plan of release 2.0 (specification, Power) was read twice. The
reading of the request itself found P1 to P6, which shaped the plan before its
RTL was written. The plan, the RTL change and the first gated layout were then
read against the requirements by a reviewer with no part in the plan, who
worked the cases below through them. Beside the bench, that reading compared
the 1.1 ``chan``, ``corr`` and RAM wrappers with the gated ones cycle by cycle
from random power-up contents (1.5 million cycles a seed, with gap words,
misplaced markers, CTRL.RUN changes, flushes, window accesses and resets in
the middle of an access), with every output equal; the comparison failed on
each of three planted faults. It also forced the eleven power-only enables to
1 at once, which the bench passed, as it should, and forced the queue entry
enables of ``out_stream`` to 0, which the ``stop``, ``apply`` and ``stall``
runs caught. "Release run" means the 2.0 release run ``release-2.0``
(run record 19) and the project's own reports on its layout.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - the histories of ``chan`` (480 flops) and ``corr`` (8 x 32 bits a band)
       rotate on every edge with the tap found from the free-running
       position, so a gate on the sample strobe leaves the ring's head off
       the entry the position points to and every band sample is wrong from
       the second slot; the RAM enables already rise only for an access
     - serious
     - the histories are addressed (one entry written a sample, read through
       the position), with their own rows below; RAM enables are no candidate
     - ``workload``, ``bands``; power record run record 17
   * - P2
     - a restart flush (or STATE_CLEAR, a CTRL.RUN change, a gap word, the
       FIFO read reset) arrives while per-slot gates are closed, so history
       depth, oldest entry and launch state keep pre-stop values and pulse 0
       of the new segment misses the model
     - serious
     - no gated register has a reset or a synchronous clear; every clear acts
       on ungated control flops, as in 1.1
     - ``stop``, ``pause``, ``apply``, ``windows``, ``resets``
   * - P3
     - a RAM wrapper gated on its request drops the enable and read-done
       loads that follow the request, so a one-cycle window read returns stale
       data and the last two taps of a burst are lost
     - serious
     - only the address and data registers load on the request, and the read
       data on read-done; the enable and read-done flops stay ungated
     - ``windows``, ``workload``
   * - P4
     - with a missed goal or a bench weakness listed as pending, a release run
       under the release bars fails, which contradicts the fallback
     - moderate
     - the release bars only with an empty pending list, the normal bars
       otherwise, and the README says so
     - release run
   * - P5
     - the kit's gate with a test enable has one drive strength; eight flops
       and 80 um reach the clock-pin slew, and a buffer under each gate costs
       insertion where scan_clk had 0.63 ns left of its 2.7 ns
     - moderate
     - scan_clk's 2.7 ns is the binding budget; eight flops a gate at most;
       the buffer that the tree builder puts under each gate stays, since
       without it the slew reached 0.58 ns (run record 17)
     - clock tree report of the release run; sign-off clocks
   * - P6
     - the crossing entry of ``u_ahb_regs.applied_band_enable_q`` lived only
       in the ECO configuration, so the first 2.0 sign-off would fail
       crossings
     - moderate
     - the entry moved into the common configuration with the merge
     - sign-off crossings (release run)
   * - G1
     - the plan said the gate replaces a leaf buffer; the layout has a buffer
       or inverter pair under each of the 452 leaf gates, and scan_clk's
       insertion rose from 2.069 to 2.370 ns, core_clk's skew from 0.214 to
       0.354 ns
     - moderate
     - the specification describes the gate, its buffer and the measured
       margin; taking the buffer out broke the 0.5 ns slew (run record 17)
     - clock tree report of the release run
   * - G2
     - the Power section gave 38.00 mW as flops, combinational cells and
       clock tree alone; that is the whole block with RAMs and leakage
     - minor
     - corrected
     - sign-off power
   * - G3
     - the plan named a newest sample of ``chan`` as the slowest enable; the
       worst gating setup runs from fusion's loop stage to a trace RAM's read
       request gate, and several enables are new valid flags, not 1.1's load
       terms
     - minor
     - corrected
     - sign-off slack; clock gate report of the release run
   * - G4
     - the Hazards called the core clock "free" and said the enables cannot
       change while the root is shut; the newest-sample enables take
       ``slot_enable`` and the flush request from the ungated ``clkctl``, and
       the RAM enable flops clear only at the first edge
     - minor
     - reworded; the first edge still sees the enable that 1.1's load saw
     - ``stop`` (seeds 3 and 11), ``resets`` (seeds 4 and 12)
   * - G5
     - the plan cited the runs ``power-base`` and ``gated-1``, which had no
       record
     - minor
     - both are rows of the runs table and in run record 17
     - run record 17

Speed grade at 133 MHz
----------------------

The request for a 133 MHz grade of the 2.0 layout was read once against the
requirements, the 2.0 sources, constraints, flow hooks, testbench and the
sign-off notes before any work on it. That reading found S1 to S5, which
shaped the grade's configuration and its trial. The grade's section of the
specification and its closure plan were then read against the requirements by
a reviewer with no part in them, who worked the cases below through them
against the RTL, the trial's paths and the kit's SRAM Liberty, and found C1 to
C7. The reviewer ran no simulation or timing. The cases found sound were the
loop's six cycles from state read to write-back and its seven-cycle spacing,
the held state words, window accesses between loops and a trace window read
one cycle after a loop read, flushes, stop and restart with the macro pins
below the root gate, the channelizer's and correlator's occupancy, the skid
FIFO, the Liberty figures and every budget of the grade's section, each within
0.01 ns. The plan was corrected as each fix column says. The request for the
closure and release 2.1 was then read against the closure plan, the
sign-off command's notes and the repository, which found S6 to S10. Each row
names the run that covers it; the runs are in run record 22
and run record 23.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - adc_clk kept at 32 MHz with core_clk at 7.5 ns gives a slot of 125 ns,
       16.67 core cycles, and the workload fails above 15.00 cycles a bin;
       sign-off's power check and the gate-level stop runs would run at the
       grade's core period with the slow ADC, so no layout could pass
     - serious
     - adc_clk scales with core_clk (28.125 ns, 3.75 cycles a sample); the
       bench takes ``+adc_period_ns``; ``design_133.json`` runs every run at
       the grade's clocks, so bench, gate-level runs and power measure the
       grade
     - ``bench-133`` (12 of 12, 15.00 cycles a bin; the slow ADC gives 16.67
       and fails); gatesim, power and goals of ``nueces_csc_133`` at the
       closure
   * - S2
     - the hook in the tree stage buffers every SRAM clock pin that leads its
       registers by more than half of the 0.2 ns offset limit, a rule made for
       8.333 ns; at 7.5 ns every macro was buffered back to a lead of 0.07 to
       0.18 ns and the trace read stood at -0.28 ns at global route
     - serious
     - the hook's allowed lead is set per macro type (``SRAM_CLOCK_LEAD_NS``),
       0.45 ns for the trace RAMs and 0.2 ns for the state RAMs, bounded by
       the 0.6 ns skew with macro pins among the sinks and by the write and
       read sides' setup and hold in the kit's Liberty (specification,
       Budgets at 7.5 ns)
     - ``trial-133-base`` and ``trial-133-lead`` (run record 20); clock tree report
       and sign-off slack at the closure
   * - S3
     - ``shift.sdc`` fixed the stop bound at 8.333 ns, and ``flow.sdc`` reads
       it after ``func.sdc``, so a layout built for 7.5 ns would time the stop
       paths at 8.333 ns while the grade's func mode times them at 7.5 ns
     - moderate
     - one period variable a clock, read by the func, shift and flow
       constraints and set by each configuration's modes; every exception
       bounded by a period follows it
     - early sign-off of both configurations (sdc, constrained, exceptions
       pass); sdc, constrained and slack of both at the closure
   * - S4
     - a trial at placement or with ``--early`` cannot rank the classes,
       because ``--early`` judges no slack and placement has ideal clocks,
       which hide the macro-to-register skew and the clock-path derates that
       make up most of a RAM read's budget
     - moderate
     - the trial is timed at global route after the tree and its hooks, one
       corner a session; ``--early`` serves the constraint checks only
     - run record 20
   * - S5
     - a trial that switched the flow to 7.5 ns on the main line would change
       what ``make signoff`` builds before the grade is closed, and the
       README's 2.0 figures would no longer come from the main build
     - moderate
     - the periods are make variables whose defaults are the 2.0 clocks; the
       trial builds in folders of its own
     - at the defaults synthesis, placement, tree and global route are
       byte-identical to the 2.0 build (run record 20); the closure's clean-checkout
       release run
   * - C1
     - by the trial's own figures the trace read's planned fixes fall short:
       ``u_trace_0`` needs 0.39 ns more at global route to allow for the
       0.22 ns gap to sign-off, one tree level of lead gives about 0.18 ns and
       read-data flops at the pins about 0.13 to 0.16 ns, which leaves -0.04 to
       -0.07 ns at sign-off; ``u_state_hi`` already had a 0.2 ns lead and read
       -0.019 ns, so a lead of up to 0.2 ns gains nothing there
     - serious
     - acceptance at +0.22 ns at global route for every class and group; port
       B reads become two-cycle paths (trace read in r-2, read data loaded two
       edges after the macro acts, multicycle 2 with an assertion in the wrapper
       that every bench run checks, no
       port B read in the cycle after a read, window reads two cycles after a
       loop read); the state read closes by placement (C3)
     - every bench run at both grades with the assertion in ``sram_trace``;
       ``assert-first-edge`` and ``assert-back-to-back`` (scratch wrappers
       that load on the first edge or hold the port B enable two cycles: all
       12 runs fail on the assertion); ``closure-m7`` (trace reads over 1 ns
       at global route); ``release-2.1`` (slack of both configurations)
   * - C2
     - two fixes spent the same 0.74 ns of stage 6 in series: the carry-save
       finish of the pair sums and the magnitude compare, which the trial shows
       taking about 1.1 to 1.3 ns (``fused_mag_q`` to the state write data)
     - serious
     - the order bit is formed in stage 6 beside the magnitudes from the signs
       and half sums; the pair sums stay in stage 5 and lose the fanout of
       their ``unrotated`` select instead
     - ``closure-trial-1`` to ``closure-m7`` by register group
       (``fused_i_larger`` and the state write data over +0.3 ns from
       trial 2 on); bench at both grades
   * - C3
     - flops fenced at the state RAM pins move the pin-to-flop wire (0.13 to
       0.25 ns on ``u_state_hi``) into stage 4, whose rotations and low
       products use the state words straight from those flops and had no fix
     - moderate
     - the read-data flops and the whole stage 4 cone stand in a region beside
       each state RAM's pin row, with the stage 3 registers, so the long wire
       falls on the trace-to-stage-3 path, which has over 1 ns to spare
     - ``grt-closure-flow`` and ``closure-m1`` to ``closure-m7``: state
       reads +0.301 ns and fusion over +0.48 ns at global route in m7, the
       read-data check passing; the state reads move with the tree, which
       the hook now corrects from a target taken from three builds (run record 22,
       Weaknesses)
   * - C4
     - the plan fixed only the worst register group of each class; after those
       fixes ``low_ii`` (+0.007 ns), ``low_qq``, ``amplitude_kept``,
       ``rotation_iq``, ``u_chan.sum_new_q`` and the correlator accumulators
       still bound their classes below the 0.22 ns gap to sign-off
     - moderate
     - every group within 0.3 ns of zero gets a stage change or a placement
       rule (kept amplitude, phasor update, channelizer sums, correlator
       accumulators added) and is accepted at +0.22 ns at global route
     - ``closure-m7``: every group of every setup class at +0.301 ns or
       better at global route (``reports/closure_m7_classes.txt``)
   * - C5
     - the skew bound on the lead read release 2.0's 0.261 ns as the
       registers' spread about their mean; it already ran from
       ``u_state_hi``'s clock pin to the latest register, and in
       ``trial-133-lead`` ``u_trace_1``'s pin was 0.435 ns ahead of a late
       register, so one more level of lead would pass 0.6 ns
     - moderate
     - the hook bounds each macro's lead against the latest sink of the domain
       at every corner, for core_clk and scan_clk; its report names the bound
       and the clock tree report fails on a lead over it
     - ``grt-closure-flow`` (bad input: a bound of zero fails the report);
       clock tree reports of ``release-2.1`` at both grades, sign-off clocks
   * - C6
     - the specification's Schedule section put the state read data in r+1,
       the multipliers over r+2 and r+3 and the write-back in r+6 with the
       update in r+4; the RTL has the data in r+3, every product in r+3, the
       pair sums in r+4, the fused value and phasor update in r+5 and the
       amplitude with the write-back in r+6
     - minor
     - the Schedule section rewritten cycle by cycle from the RTL
     - reading of ``fuse`` against the specification, again after the
       closure's changes (Schedule section)
   * - C7
     - "TAPS + 1 cycles a slot" read as occupancy breaks the single MAC at 14
       taps, and the bench runs only 8 taps
     - minor
     - occupancy stays TAPS cycles and only latency grows; ``make tap-range``
       at 14 and 16 taps at the grade's clocks after the change
     - ``tap-range-2.1``: 14 and 16 taps with both design files, 48 runs
       pass
   * - S6
     - ``runs/signoff.csv`` held rows for ``nueces_csc`` alone, from 2.0; the
       record check stops on a configuration without rows, and a layout built
       for 7.5 ns moves ``nueces_csc``'s figures by more than 2%, so both
       configurations would fail the release run; ``--record`` cannot be
       combined with ``--release``
     - serious
     - both configurations recorded once on the final layout (every group but
       DRC, with ``--record``), and the file committed with both sets of rows
       before the release run
     - ``record-2.1-120`` and ``record-2.1-133``; the record check of
       ``release-2.1`` at both grades
   * - S7
     - the global-route gate was written as ``make timing-classes --groups``,
       which make does not take, and its +0.22 ns bar read over hold too,
       where the flow repairs to 0.1 ns and the report keeps hold paths within
       0.15 ns
     - moderate
     - ``scripts/timing_classes.py --groups N`` on the timing folder; +0.22 ns
       for setup classes and groups at the slow corner, no negative hold at
       the fast corner
     - ``closure-m1`` to ``closure-m7`` (run record 22)
   * - S8
     - a bench or mutant item listed in ``signoff/pending`` under the locked
       bench would fail the release bars, while the request asked for an
       empty list with no end for that case
     - moderate
     - such a row keeps the release from passing; the rest is finished, the
       release made with it listed, and the bench change follows in its own
       request
     - no such row was needed: the locked bench passes, coverage and mutants
       meet their bars (``release-2.1``), and ``signoff/pending`` is empty
   * - S9
     - ``scripts/tap_range.sh`` copied ``design.json`` alone, so its runs at
       14 and 16 taps used 8.333 and 31.25 ns and C7 stayed unchecked at the
       grade
     - moderate
     - the script takes the design file (``--design``); ``make tap-range``
       runs 14 and 16 taps with both design files
     - ``tap-range-2.1``
   * - S10
     - the README named tags v1.0, v1.1 and v2.0, but only the main branch is
       kept and the repository holds no tag, so "rebuilt from tag v2.0" fails
       once the default periods move
     - minor
     - the README and the release records give each release's commit (1.0
       3aa5edd, 1.1 b2874ae, 2.0 1973e96) and how to rebuild from it
     - reading of the README from commit 86f9ab5 on

Spare cells and a metal-programmable revision, release 2.2
-----------------------------------------------------------

The request for release 2.2 (spare cells, taps and revision ties as the base
for metal-only ECOs, with corrections from the reading of 2.1) was read once
against the requirements, the 2.1 sources, flow hooks, constraints, scan
scripts, testbench and the sign-off notes before any work on it, which found
M1 to M9. The specification's section Spare cells and metal-only ECOs and the
first spare build (``spares-m1``: RTL, hooks and the placed, tree and final
layouts) were then read against the requirements by a reviewer with no part
in them, who worked the cases below through them and found K1 to K11. The
reviewer ran no layout, timing or simulation, and parsed the DEFs of that
build. The cases found sound were the cluster mix and its tie loads, the reach
arithmetic, the staggered grid's cover of 2R^2, the deepest point of the
``u_state_lo`` read region, the revision ties through synthesis and layout
(each bit's net from its tie cell to one gate of the read multiplexer, the
idle cell kept, the pairs side by side), the clock taps on the gated tree,
adc_clk and hclk, the spares under scan shift and the four-state reset, and
the order of the metal-only ECO's steps. Each row names the run that covers
it; the runs are in run record 24, run record 25 and
run record 26.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - a spare scan flop with a tied clock reaches the scan stitching, whose
       clock-root walk stops on it (FLW 904); skipped there, it still fails
       the floorplan check's chain members and scan enables and the chain
       trace's flop on no chain
     - serious
     - the three scripts know the spares by ``spare_*`` and count them apart;
       the chains keep their lengths
     - floorplan check of ``spares-m4`` at placement and on the final DEF (7,684 scan flops in chains, 124 spare flops apart); scan shift of ``release-2.2``; ``make spare-cases`` (a spare flop on a chain fails)
   * - M2
     - an ECO joins a spare flop to a full clock leaf: the ninth sink breaks
       the fanout limit of 8, and one level up the flop is early by 0.13 to
       0.18 ns against 0.451 ns of skew and the 0.6 ns budget
     - serious
     - clock taps built in: each spare flop is a sink of its branch while the
       tree is built, then tied off, leaving its leaf a free load; the clock
       tree report counts the taps by cluster
     - clock tree report of ``release-2.2``; ``make spare-cases`` (a tap filled to eight loads fails)
   * - M3
     - the region release set every FIRM cell back to PLACED before
       resizing, so FIRM spares would move and the checked reach no longer
       describe the layout; a dont_touch spare flop stops the tree builder
     - serious
     - spares LOCKED, the release frees only the state read-data flops;
       dont_touch on gates, buffers, diodes and ties only; the spare flops
       checked by name, master and place after each stage; the reach checked
       on the final DEF too
     - spare list check after every stage of ``spares-m4`` (1,178 spares, 0 differences); floorplan check on its final DEF; ``make spare-cases`` (a spare moved or resized fails)
   * - M4
     - the revision wrapper's tie cells have no model in ``tb/cells``, so the
       tap range's Verilator build stops
     - moderate
     - function models of ``sg13g2_tiehi`` and ``sg13g2_tielo`` as new files
       in ``tb/cells``
     - ``tap-range-2.2``: 14 and 16 taps with both design files, 48 runs
       pass; ``make test`` passes with the locked bench
   * - M5
     - ``rtl/`` modelling the revision after an ECO would make ``make``
       rebuild a base with the new revision, and the locked bench's ID read
       would fail
     - serious
     - ``rtl/`` keeps the 2.2 revision; an ECO's RTL and bench changes go in
       a patch under ``eco/``, checked on a copy by the ECO's configuration
     - specification, Metal-only ECO procedure; the ECO itself comes later
   * - M6
     - on a square grid an interior cluster's area is still reached by its
       neighbours, so removing one passes the reach rule
     - moderate
     - the failing case removes a cluster where the rule must fail
     - ``make spare-cases``: with ``spare_core_09`` removed a core site lies beyond reach
   * - M7
     - the power breakdown's domain test had a gated flop in each domain, but
       hclk and adc_clk have none, and its edge rates were at 120 MHz
     - moderate
     - domains traced through the netlist; known cases of one ungated flop of
       each domain, a gated core_clk flop and a flop that loads every second
       cycle, at both grades
     - ``make power-cases``, 12 cases pass, one wrong expectation fails
   * - M8
     - the hresetn removal margin was to be fixed at the tree step, but at
       global route the reset class had no endpoint within 0.15 ns, so the
       margin is lost later, and the ECO stage repairs hold only on a miss
     - moderate
     - the check recorded at global route, before and after the ECO stage and
       at sign-off, and fixed where it drops
     - run record 25: the removal check keeps +0.265 ns or more at every stage; the margin was lost at a state RAM data input, and the ECO stage now repairs hold to 0.12 ns; sign-off hold of ``release-2.2``
   * - M9
     - a metal-only ECO that copies ``flow/eco.tcl`` removes fill, legalizes
       and places fill again, which moves base-layer cells
     - serious
     - the procedure keeps every cell, fill and decap included, in place
     - specification, Metal-only ECO procedure; the ECO's ``[frozen]`` check
       comes with it
   * - K1
     - the tree hook tied each spare flop's reset off after the tree, and the
       repair that followed removed 14 of the 30 reset buffers that the
       spares had left and gave two of them eight functional loads, so most
       listed reset taps no longer existed
     - serious
     - the reset pin stays on its reset net and only the clock is tied off;
       after each repair the spare resets are joined again to a leaf of their
       domain's reset (W5); the clock tree report checks every spare flop's
       reset
     - clock tree report of ``release-2.2`` (every spare flop on a reset net of its domain); ``make spare-cases`` (a spare reset tied fails)
   * - K2
     - no scan script knew the spares yet, so the floorplan check (7,684 of
       7,792 scan flops in chains) and the chain trace (108 flops on no chain)
       failed
     - serious
     - as M1
     - as M1
   * - K3
     - every core cluster put flop 3 on the ungated branch, which spread that
       branch over the die: six of its leaves drove only spares and one served
       five clusters over 600 um
     - moderate
     - an ungated tap only for clusters that reach an ungated sink; the others
       put all four flops on the gated tree
     - ``spares-m4``: a cluster at the ungated gate; clock tree report of ``release-2.2``
   * - K4
     - the domain areas followed the regions: ten core_clk flops of the FIFO
       read side stood 361 to 382 um from a core cluster, and the adc reset
       synchronizers at the clock root 1,258 um from an adc cluster; no tap
       carries the FIFO read side's reset
     - moderate
     - areas from the domains' flops (core_clk every row, adc_clk and hclk
       their regions and the rows around their flops), clusters anywhere;
       the reset that each spare flop carries is given in the specification,
       and an ECO flop that needs another reset moves its pin
     - floorplan check on the final DEF of ``spares-m4`` (adc_clk's worst point 354 um of 380)
   * - K5
     - the reach table measured one gate without the late derate; two levels
       or the derate use up the ``out_stream`` margin, and ``clkctl`` reads
       distant sources
     - moderate
     - ``make spare-delay`` with the 1.05 derate and one and two levels; the
       specification limits what fits where and counts buffers for distant
       sources
     - ``make spare-delay``; specification, Reach and grid
   * - K6
     - the hresetn removal margin had no fix in the plan, and the ECO stage
       left hold between 0 and its margin alone
     - moderate
     - as M8
     - as M8
   * - K7
     - a metal-only ECO cannot add a diode, and its procedure checked no
       antenna
     - moderate
     - two unconnected diodes in each cluster; ``check_antennas`` after the
       ECO's detailed route must find nothing
     - ``spares-m4``: 62 diodes in 31 clusters; specification, Metal-only ECO procedure
   * - K8
     - the ECO procedure's connect would stop on the spares' dont_touch
     - minor
     - the procedure takes dont_touch off the touched cells and nets and
       sets it again
     - specification, Metal-only ECO procedure
   * - K9
     - ``[frozen]`` would compare against a rebuild, which on other tool
       versions need not equal the released masks
     - minor
     - the release record gives the SHA-256 sum of the final DEF, which the
       ECO checks first; GDS files streamed from it are compared with
       ``strmcmp``
     - run record 26
   * - K10
     - the stage check of the spares was not written yet, the starting
       utilization missed the spares, and the text and the check disagreed on
       the 65% bound
     - minor
     - ``scripts/check_spares.py`` after every stage; the floorplan check
       prints the utilization with and without the spares and keeps no bound
     - ``spares-m4``: the spare list check after the tree, global route, route, ECO and final stages; floorplan check (58.6% as sized, 59.1% with the spares)
   * - K11
     - the grid text gave sixteen phases for 32, the grid set only 7 of 22
       core clusters, and the interface still gave ID as release 1.1's
     - minor
     - the specification says 32 phases and that the keep-outs decide most of
       the count; the interface gives ID's revision field
     - specification, Reach and grid; interface, registers

Metal-only ECO on the 2.2 layout, release 2.3
----------------------------------------------

The request for release 2.3 (revision 0x02 as a metal-only ECO on the 2.2
layout, with corrections from the reading of 2.2) was read once against the
requirements, the 2.2 specification, ``ahb_regs``, the spare and tap scripts,
the power grid and routing settings, the sign-off configurations and the
sign-off command's notes on ECOs before any work on it, which found N1 to N9.
The interface's Waits on the core, the specification's Metal-only ECO
procedure and Revision 0x02, the RTL change, the spare mapping, the ECO
scripts and a first ECO layout (``eco-try3``) were then read against the
requirements by a reviewer with no part in them, who worked the cases below
through them and found T1 to T6. The reviewer ran no layout, synthesis or
sign-off run, and ran a timing query of its own on the trial layout. The cases
found sound were the wait-state counts of both waits, the stall after
``hresetn`` (at most three cycles, the count cleared in every idle cycle, no
pending transfer after the bus reset), the bus reset and the core reset alone
in mid-wait, the 512th-cycle outcomes, the set, clear, read and ``irq`` of bit
3, the load counts and fanout of every joined net (``net7663`` at the limit of
8), the reach of the three clusters (at most 281 um), the setup, hold and
reset timing of the new paths with no delay cell, the taps and the flops'
clock arrival, the confinement of the rerouting to the table's 53 nets, the
recoded next phase and the revision ties under equivalence. The runs are in
run record 28 and run record 29.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - Metal5 held "because it holds the supply grid", though the core grid
       runs from Metal1 to TopMetal1 and Metal5 carries the SRAM straps and
       signals; a plain incremental route destroys the changed nets and moves
       neighbours and clock trunks, and lowering the top layer on a routed
       database stops at old guides; Via4 was not held
     - serious
     - Metal5 held to save masks; held layers Via4, Metal5, TopVia1,
       TopMetal1, TopVia2, TopMetal2; the changed nets routed on Metal1 to
       Metal4 in a scratch session with every other net held as a special
       net and spliced back; nets with Via4 or Metal5 in 2.2 avoided in the
       mapping; the procedure rewritten first
     - ``[frozen]`` of both ECO configurations (``record-2.3-120``,
       ``record-2.3-133``, ``release-2.3``); ``make eco-compare``: 7 masks
       changed, none held
   * - N2
     - a window time-out bit alone leaves an APPLY behind a pending transfer
       stalling the bus without bound when core_clk is lost without the
       handshake (``PHASE_STALL`` waits with no limit)
     - serious
     - the COMMAND wait bounded at 512 cycles (ERROR, not carried out) and
       CORE_TIMEOUT for either time-out; the interface says that a lost
       core_clk with no access still goes unseen
     - 0x02 bench, windows run (both time-outs with core_clk held); equiv
       and rtl on the ECO netlist
   * - N3
     - a test of a time-out and a clearing write to bit 3 in one cycle cannot
       be built, and a mutant of that priority would be unkillable
     - moderate
     - the interface says why the two never meet; bit 3 written in the form
       of bits 0 to 2; the bench clears it in the first transfer after the
       ERROR
     - 0x02 bench, windows run; mutants on the patched copy
   * - N4
     - ``ahb_hwdata[3]`` already loads eight registers in the RTL, so two
       more loads could break the fanout limit
     - moderate
     - the table gives each joined net's loads in 2.2, checked by
       ``eco/check_map.py``; a full net would get a spare ``buf_4``
       (``net7663`` joins at 6 + 2 = 8)
     - ``make eco-map``; sign-off electrical on the ECO layout
   * - N5
     - a core or adc cluster's spare flop has its own domain's tap and reset,
       so an hclk register there would be clocked from another domain
     - serious
     - flops from the hclk clusters only (both from ``spare_hclk_01``)
     - ``eco/check_map.py``; crossings and clocks of both ECO configurations;
       clock tree report on the ECO layout
   * - N6
     - the design files already hold twelve bench runs, the sign-off
       command's maximum
     - moderate
     - the new tests go into the windows, resets and stop runs
     - design and bench checks of both ECO configurations
   * - N7
     - only each reset alone was to be tested, not both together at their
       minimum length
     - moderate
     - both resets together at their minimum lengths in an APPLY wait with
       bit 3 set
     - 0x02 bench, resets runs (seeds 4 and 12)
   * - N8
     - nothing checked that no clock net but a tap is rerouted, and a
       ``nets_rerouted`` bound from a trial would admit moved neighbours
     - moderate
     - bound 53, the table's count; the DEF comparison lists the rerouted
       nets by class
     - ``nets_rerouted`` goal of both ECO configurations; ``make
       eco-compare``
   * - N9
     - changing the placement's picture scripts to mark spares would rebuild
       the frozen 2.2 layout
     - minor
     - the pictures come from ``scripts/marked_image.tcl``
     - the release run's check of the 2.2 DEF sum (``eco-base``)
   * - T1
     - the ECO patch held only the RTL, so the bench still expected ID
       0x4E430101 and three-bit IRQ registers and tested no time-out
     - serious
     - the bench change went into ``eco/core_timeout.patch``: ID, four-bit
       registers, both time-outs, the 512th-cycle sweeps, the immediate
       ERRORs, the resets alone and together
     - 0x02 bench at both grades (12 of 12 runs); fifteen planted faults each
       fail a run (run record 28)
   * - T2
     - the scratch session dropped the clock tree's non-default rule, so
       ``net7663`` ran 27 um beside ``clknet_0_u_hclk_mux_clk`` at 0.28 um
       against the rule's 0.56 um, which neither sign-off's routing check
       nor the kit's deck flags
     - moderate
     - the held wires of rule nets grow by the rule's extra spacing in the
       scratch session; ``eco/ndr_check.py`` measures the changed nets
       against the rule
     - ``eco-route``: 0.275 um before, 0.658 um after against 0.560 um
   * - T3
     - a core reset during a stop with core_clk stopped reopens the windows
       and APPLY on the bus side, so accesses wait, time out and set
       CORE_TIMEOUT in a legal sequence, against "ERROR at once until the
       restart"
     - moderate
     - the interface says so and tells software to wait for CORE_READY; a
       later base release can keep the window closed with the stop request
       synchronized into hclk
     - interface, Waits on the core; the 0x02 bench's stop runs, which meet
       the case (open for a base release)
   * - T4
     - the 512th-cycle table said an answer gives OKAY, but a COMMAND whose
       transfer ends as the window closes gets ERROR with bit 3
     - minor
     - the table gives the priority for each kind of access
     - interface, Waits on the core
   * - T5
     - the cells that the change leaves open or constant were not listed
     - minor
     - listed with their state
     - specification, Revision 0x02
   * - T6
     - the two unscanned flops also hide part of the 2.2 interrupt logic from
       scan test, not only their own
     - minor
     - stated; no metal-only change keeps the chains' lengths and scans them
     - specification, Revision 0x02; integration notes

Long-fiber part and one source base, release 3.0
------------------------------------------------

The request for release 3.0 (revision 0x02 and a fix for a core reset during a
stop in the sources, and a second part ``nueces_csc_long`` with 1,024 bins,
twelve SRAMs and its own outline) was read once against the requirements, the
2.3 specification and interface, the RTL of fusion, the RAM wrappers and the
register file, the floorplan script's row rule, the spare reach rules, the
clock tree depth record and the kit's SRAM views before work on it, which
found L1 to L5. The cases found sound there were the banked loop, the windows,
STATE_CLEAR at about 260 hclk cycles against the 512-cycle time-out, a state
window access behind one loop and the 40 KB map.

The change as specified (interface for 3.0, the specification's Two parts,
Registers and waits on the core and the long part's chapter) was then read
against the requirements by a reviewer with no part in it, who worked the
cases below through it and found V1 to V7. The reviewer ran no simulation,
synthesis or layout; every figure was read from the documents, the run
records, the RTL and the kit's views, or computed from them. The cases found
sound were the six-cycle loop and the write-back bank at bins 511 to 512 and
1,023 to 0, the window arbitration per wrapper (at most 8 core cycles, 15
counted hclk cycles), STATE_CLEAR of both banks against the time-out (at most
267 of 512 counted cycles, 241 at 133 MHz; a serial sweep would take 523),
the two maps and the ID values, the core reset fix alone and with the bus
reset, the aspect ratio of the 3,050 um row at 56% (1.96:1), the two-cycle
trace read at 120 MHz (8.31 ns over two cycles, -0.03 ns in one), the reset
release across the wider die (at least about +1.8 ns of recovery), the spare
reach over twelve macros, the power budget and the figures that depend on the
bin count.
Work on the change found W1 and W2. The runs are in run record 30,
run record 31 and run record 32.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - a die goal of 4.95 mm2 taken from 2.2's cells before any synthesis of
       the long part: two more 512x64 wrappers in 2.x form add 282 flops, 36
       leaf gates, about 700 tie cells and 128 bank-select muxes (about
       22,300 um2), and a core 49% larger needs about ten more spare
       clusters, so the outline at 56% comes to 4.96 to 4.97 mm2 and a goal
       fixed early fails or raises the utilization
     - serious
     - no die goal in the long part's limits yet: the outline follows from
       its own first synthesis, spare cells included, and joins the limits at
       its RTL freeze; what a bank pair shares is chosen and counted
     - the long part's first synthesis and outline (run record 30); the goals
       check once the outline joins the limits
   * - L2
     - the first statement of the change said the 2.x macro rows no longer fit
       and offered stacked banks or an east column; with the 2.x row rule the
       north row is about 3,050 um and fits from about 1.95:1, while a stack
       or a column closes a pin row whose middle lies 436 um (a column: 828
       um) from the nearest spare cluster against the 380 um reach
     - moderate
     - the 2.x rows near 2:1 are used; a closed pin row would need a channel
       wide enough for a cluster row, counted in the outline
     - floorplan check and spare reach on the long part's placement and
       final DEF (run record 30, run record 31)
   * - L3
     - building the long part's trees with the spare flops as sinks, as the
       2.2 scripts do, which cost scan_clk 0.23 ns of its 2.529 ns on a die 18
       to 36% narrower (run record 27)
     - moderate
     - the long part's trees are built without spare sinks and the clusters
       get taps afterwards, a tap within 150 um for every branch; insertion
       and skew estimated before the first tree (specification, long part,
       Clock trees)
     - clock tree report of the long part's first full pass (run record 31)
   * - L4
     - the trace read and the larger die given as the reason for taking the
       long part to 120 MHz only, though the two-cycle read leaves about 6.7
       ns at 7.5 ns and the banks keep the 2.x state read
     - minor
     - 120 MHz first by scope; the specification names, from the first full
       pass, the paths that would limit a faster grade
     - first full pass timing (run record 31); specification, long part
   * - L5
     - the requirements describe one design of 512 bins with ten SRAMs, and
       the long part changes both
     - minor
     - no change to the 512-bin part's requirements; the long part is the
       same design with a second bin count from the same sources, held to the
       same targets, and the specification lists the figures that differ
       (bins, frame length, SRAMs, map, outline) and why
     - both parts' sign-off configurations; specification, Figures that
       differ
   * - V1
     - at 56% the long part's core is about 3,050 x 1,553 um, and the 385 um
       trace RAMs leave a west channel of about 700 um between halos against
       894 um in 2.x; with the 2.x regions the channelizer column would fill
       to 91% (the floorplan stops at 65%) and the band regions to 96%
       (stop at 80%), while the fusion channel would stand at about 21%
     - serious
     - the replica block moves east of ``u_trace_1``, so the lower channel
       holds the ADC column, the channelizer and the bands as full columns,
       and the outline stays at 56%
     - trial builds long-1 to long-13 (run record 30)
   * - V2
     - the bank select costs wire, not only a 2-to-1 mux: bit i of bank 1 is
       794.5 um from bit i of bank 0, so each mux takes a leg of at least 397
       um, and one select flop drives 128 selects; about 0.5 to 0.83 ns, which
       passes at 120 MHz and would set a faster grade's limit
     - moderate
     - the state read cones are laid one bank wide between each pair, with
       the bank select in its cone; the select is named as a faster grade's
       limit if the first full pass confirms it
     - trial builds long-1 to long-13 (run record 30); first full pass timing
       (run record 31)
   * - V3
     - the clock estimates assume the added width split around the root,
       while the fixed row puts all 794.5 um east of x = 1,381 um and the
       root follows the register centroid; core_clk then pays the width twice
       (2.52 to 2.74 ns) and scan_clk keeps 0.07 ns before the taps join
     - moderate
     - the core clock root at the centre of the core registers' span, fixed
       before the tree
     - clock tree report of the long part's first full pass (run record 31)
   * - V4
     - a state window read of a bank 1 word straight after a loop on bank 0
       would return bank 0's data if the answer used the loop's select
     - moderate
     - the wrapper registers the bank of every read with its read data, so
       the loop and the window both take the bank that they read
     - bench windows run (words of both banks read back, in both parts); a
       window read straight after a loop on the other bank is not placed on
       purpose
   * - V5
     - after a core reset during a stop, core_clk back with the request still
       high: the flag rose two core edges before the new stop closed the
       window, so an access in that gap was refused after one wait state (the
       bench met it at stop seed 3 in both parts)
     - minor
     - the flag waits two more core edges for the stop request's
       synchronizer and rises only with no stop requested, so the windows
       stay closed through the new stop; the reload waits for the flag
     - stop runs, both parts (no refusal after a wait state since the fix)
   * - V6
     - the interface's account of revision 0x02 after a core reset during a
       stop: the bus side starts its own configuration transfer when it sees
       the core leave reset, so APPLY_BUSY rises without an APPLY and the
       first APPLY waits and times out
     - minor
     - interface reworded
     - interface, Waits on the core
   * - V7
     - a later metal-only revision of the 2.2 base would take revision 0x03
       or 0x04 and claim BIN_COUNT and the stop fix, which that layout lacks
     - minor
     - one revision sequence for each part code; the 2.2 base takes no
       further revision
     - interface, Register map
   * - W1
     - the first 3.0 build of the 512-bin part missed setup by 0.879 ns at
       133 MHz and 0.046 ns at 120 MHz on adc_rst_n into the FIFO read
       side's reset synchronizer: hold repair after the tree had strung ten
       delay cells (6.5 ns) on it, each with 1.4 to 3.3 ns of hold slack on
       every path through it at the end, and the flow does not time the
       functional bound on the reset ports
     - serious
     - the ECO stage removes every delay cell whose fast-corner hold paths
       keep 0.5 ns beyond its own delay
     - builds ``main-3.0-1`` and ``main-3.0-2`` (run record 32)
   * - W2
     - the spare grid's fill stopped placement (FLW-0971) on a point of the
       state RAM's flop strip after a two-flop RTL change: the only places
       within its reach, a 90 um window 320 um away, had gone to clusters
       chosen for easier points
     - moderate
     - the point with the fewest places within reach takes the next cluster
     - builds ``main-3.0-3`` and ``main-3.0-4`` (run record 32)

Defects of the 3.0 sources
--------------------------

Verification of the 3.0 sources at bb7079a found X1 to X7 in the RTL of both
parts. Each is mended in the RTL, and X3 in the specification and the model as
well. X1 to X5 each have a bench check that fails on a fault of its kind;
X6 and X7, which zero-delay simulation cannot show, are found by the reset
crossing check (``make reset-crossings``), which lists 679 unwaived paths in
23 groups on the bb7079a netlist and none on the mended one. Work on the mends
and the layout found W3 to W6. The runs are in run record 34.

The same reset crossing work found two more places with the cause of X6 and
X7, a reset whose assertion reaches registers that sample it without taking
that reset: X8 and X9. Both are mended in the RTL. With their listing removed
from the crossing configuration, the check fails on the netlist of the
earlier RTL (1,883 unwaived paths in 62 groups) and passes on the mended one.
The runs are in run record 35.

X10 lies in a tap count that the part does not build. With one MAC up to 14
taps, the reads of a 14-tap correlator filled every cycle of a run of slots
14 cycles apart, and a replica window access waited for the whole run. The
pair of MACs is now built from 14 taps, and the ``replica_wait`` part of the
ppm run fails on the earlier RTL at 14 taps. The runs are in run record 36.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - CTRL.RUN cleared by a core reset and a bus reset that were never low
       together: the clear came from their synchronized copies, which
       release two hclk edges after their pins
     - serious
     - a reset synchronizer of its own whose asynchronous input is the two
       pins joined (``u_run_rst_sync``)
     - sweep test: resets 8 ns overlapping to 59.5 ns apart, both orders
   * - X2
     - a loop in flight at a LOOP_GAIN switch took the new ALPHA and the old
       BETA
     - moderate
     - ALPHA latched with BETA at launch
     - apply test: a change while fusion catches up after a stall, bins read
       back through the windows
   * - X3
     - a lit bin with a faint steady return fused to (0, 0) and stayed there:
       the estimate shift could not scale a small p up
     - serious
     - shift 2 msb(L) - 6 with negative shifts to the left, and p' seeded
       from the lowest lit band's trace word when F truncates to (0, 0)
     - bands test: a faint return over 28 pulses; the scoreboard against the
       model
   * - X4
     - an adc reset stopped the heartbeat and raised ADC_HOLD and ADC_LOSS,
       and the marker after it started no segment
     - serious
     - the heartbeat takes the core reset alone
     - sweep test: adc resets released 0 to 23 rises before a marker
   * - X5
     - after a core stop the clock-loss monitor counted on from its count
       before the stop and raised the hold at the restart, which lost
       markers up to about 17 adc_clk periods later
     - serious
     - the monitor judges edges through the stop and only keeps the hold from
       rising while the root gate is shut; its edge-free count restarts when
       the gate opens
     - stop test and restart sweep: twelve restarts, markers counted from the
       fall of core_stop_req with a loss allowed only within three adc_clk
       periods
   * - X6
     - a core reset reached the bus state machine, HREADYOUT, HRESP and
       IRQ_STATUS asynchronously, so an access it met could end OKAY or
       half an ERROR
     - serious
     - the bus side sees the core reset only through the out-of-reset flag in
       ``sync_2ff_clear``, whose second stage the bus reset alone clears; the
       handshake toggles and status copies leave the core reset
     - reset crossing check
   * - X7
     - a bus reset cleared the applied copy, transfer flags and held low half
       while the core could be loading them, so a transfer could land torn
     - serious
     - those registers lose their asynchronous reset, clear on the bus
       reset's third hclk edge and load on a FINISH flop of their own; the
       core takes a request only through a synchronizer
     - reset crossing check
   * - X8
     - a core reset that asserted just before the edge at which a RAM wrapper
       took a write request could let the enables take the write while the
       address and data registers loaded torn, because the request came from
       flops that the core reset cleared asynchronously
     - serious
     - every flop that forms a wrapper's request, write select or address
       takes the core reset as a synchronous clear
     - reset crossing check
   * - X9
     - an adc reset cleared the FIFO read side and ``fifo_live_q`` at any
       point of the core_clk period, so an APPLY that a marker activated in
       that cycle could be lost or take effect in part
     - serious
     - the read side and ``fifo_live_q`` clear synchronously, and their
       synchronizer runs on the gated core clock. Only the Gray copy of the
       read pointer keeps its asynchronous clear
     - reset crossing check
   * - X10
     - a 14-tap build read its replica RAM on every cycle while slots started
       14 cycles apart, after a stop withdrawn before its acknowledge and
       most of the time with adc_clk a few percent fast, so a replica window
       read waited hundreds of hclk cycles and, with adc_clk 6.9% fast, ended
       in ERROR by the time-out and set CORE_TIMEOUT
     - moderate
     - the pair of MACs is built from 14 taps (``SLOT_MIN_CYCLES``), so one
       MAC's reads leave a cycle of every slot free and a pair's reads leave
       at least 12 cycles a pair
     - ``replica_wait`` (ppm run): back-to-back replica reads with adc_clk
       6.9% fast and four stops withdrawn before the acknowledge, each held
       to the bound, at 8 taps and in the tap range (13, 14, 16 taps)
   * - W3
     - on the mended RTL a request that a core reset met was served after
       CORE_READY had risen, so an access straight after it waited behind
       the old request
     - moderate
     - the out-of-reset flag waits until such a request is served and three
       idle cycles have passed
     - sweep test at 133 MHz
   * - W4
     - CLEAR_BUSY could fall while the core was down, before the sweep of a
       STATE_CLEAR pending across the core reset had ended, on a snapshot
       that the bus side drops
     - minor
     - the flag falls only on a snapshot taken while the core is up
     - not covered by a bench check
   * - W5
     - repair at placement put the reset pins of four spare clusters behind
       a buffer of their own whose branch resets no flop of the domain
       (release-3.0-512)
     - moderate
     - spare resets are joined again to a leaf of their domain's reset after
       the repairs of the tree, global route and ECO stages
     - clock tree report
   * - W6
     - the tree builder hung the flops of two spare clusters on leaves whose
       pins lie beyond the 150 um tap reach, after the RTL change
     - moderate
     - after the spare flops leave the tree, a cluster with no tap within
       reach gets a leaf of its own, as in the long part
     - clock tree report
