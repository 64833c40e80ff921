Nueces-CSC release history
==========================

Every release of Nueces-CSC is a layout that a release run signed off on one
commit of the main line, through ``make signoff SIGNOFF_FLAGS=--release`` with
an empty ``signoff/pending``. The newest release comes first. The README holds
the present release's figures against the targets and tells how a release is
rebuilt from its commit.

Release 3.0, in progress
------------------------

Release 3.0 builds two parts from one source tree. Revision 0x02 (the bounded
COMMAND wait and CORE_TIMEOUT) moved from the 2.3 patch into ``rtl/``, the
bench and the model, and revision 0x03 keeps the windows, APPLY and
STATE_CLEAR closed after a core reset until the core has left reset in
core_clk, so a core reset during a stop no longer ends in time-outs. ID gives
the part (bits 15:8) and the revision, and BIN_COUNT the bins a pulse
(interface, Register map). The bin count is one constant, set by each part's
design file: ``nueces_csc`` keeps 512 bins, the 2.x window map, the 2.2
floorplan and both grades, and ``nueces_csc_long`` has 1,024 bins, twelve
SRAMs and an outline of its own (specification, Long-fiber part).

The 512-bin part was closed again on the 3.0 sources at both grades
(run record 32) and signed off in the run ``release-3.0-512``
(run record 33). The long part went through its trial and first
full pass (run record 30, run record 31) to
its RTL freeze at add1445. Its outline joins its limits before its closure, and
3.0 is released once both parts are signed off.

Verification of the 3.0 sources found seven defects (design review, X1 to X7),
mended in the RTL of both parts: CTRL.RUN clears only when the core and bus
resets overlap, a loop takes ALPHA and BETA from one LOOP_GAIN value, a faint
lit bin is seeded instead of locking at zero, neither an adc reset nor a core
stop raises the adc_clk loss, and each side of the register file sees the
other's reset only through synchronizers. The bench and a reset crossing check
of the netlist cover them (run record 34).

Two more defects of the same kind followed (X8 and X9). A core reset could
make a RAM wrapper write one word at a wrong address or with wrong data, and
an adc reset could tear what the channelizer took from the FIFO, so that an
APPLY was lost or applied in part. Every flop that forms a RAM request now
takes the core reset as a synchronous clear, and the FIFO read side clears
synchronously from a synchronizer on the gated core clock. The reset crossing
check lists nothing as open any more (run record 35). The 512-bin part was
laid out again and signed off at both grades in the run ``release-3.0c-512``
on commit f969369, with every project report passing. The long part's full
pass on the same sources ended in SIGNOFF PASS with its record written in
that run.

The interface now bounds the stop acknowledge over the accepted tap counts
(0.38 us at 120 MHz with the built 8 taps, 0.45 us up to 16). A 14-tap
build held replica window accesses through runs of slots, up to the
time-out with a fast adc_clk (design review, X10). The pair of MACs is now
built from 14 taps, so a replica window access waits at most TAPS core
cycles at every tap count from 8 to 16 (specification, Waits against the
time-out), and the ppm run checks that bound with adc_clk 6.9% fast
(run record 36). The built 8-tap part synthesizes to the same netlist. The
512-bin part was signed off again at both grades in the run
``release-3.0d-512`` on commit 92a86d9, on the layout of ``release-3.0c-512``
rebuilt byte for byte, and the long part in its first release run,
``long-16-release`` on the same commit, with its record compared.

The metal-only ECO procedure stays in ``eco/`` for later revisions. The 0x02
mapping, patch and configurations belong to release 2.3 and are rebuilt from
its commit.

Release 2.3
-----------

Commit 7f07759, release run ``release-2.3`` (run record 29).

Release 2.3 is revision 0x02, the first metal-only ECO on the 2.2 layout: the
base masks of 2.2 stay as they are and only Metal1 to Metal4 and Via1 to Via3
change, so one set of base masks carries both revisions, told apart by ``ID``
bits 7:0 (0x01 in 2.2, 0x02 in 2.3). A COMMAND write that waits behind a
pending configuration transfer now answers ERROR after 512 hclk cycles and is
not carried out, and IRQ_STATUS bit 3, CORE_TIMEOUT, with its enable, reports a
window access or such a COMMAND write that ended by the time-out (interface,
Waits on the core). The change uses 18 gates and 2 flops of three spare
clusters and changes the pins of 53 nets (``eco/spare_map.txt``), routed on
Metal1 to Metal4 with every other net of 2.2 held (specification, Metal-only
ECO procedure; run record 28). ``rtl/`` and ``tb/`` keep 2.2, and
the RTL and bench change is the patch ``eco/core_timeout.patch``.

The release run ``release-2.3``, a clean checkout through ``make signoff
SIGNOFF_FLAGS=--release`` with an empty ``signoff/pending``, rebuilt the 2.2
layout (its DEF has release-2.2's SHA-256 sum), ran the ECO stage on it and
ended in SIGNOFF PASS for all four configurations (``nueces_csc``,
``nueces_csc_133``, ``nueces_csc-eco``, ``nueces_csc_133-eco``), with the
project's own checks passing on both layouts at each grade's clocks.

The same release corrected the reading of 2.2: the depth of the 2.2 clock
trees is traced to the spare flops as sinks (run record 27),
the specification says what stands in the column east of the replica block,
the README is short and the release history is this document.

The used spares and the rerouted nets of revision 0x02 are marked below
(``make eco-image``): free spares in cyan, used ones in red and the rerouted
nets in yellow, around the three clusters by the bus registers.

.. image:: images/rev02_spares.png

Release 2.2
-----------

Commit c4e0c85, release run ``release-2.2`` (run record 26).

Release 2.2 adds spare cells and a metal-programmable revision, and is the
base layout for metal-only ECOs. The function, the register map (ID
0x4E430101), the pins, the outline, the supply grid and both grades are those
of 2.1. The layout gains 31 clusters of spare cells (1,178 cells: gates,
buffers, diodes, tie cells and four scan flops with reset each) on a staggered
grid of 380 um reach over each clock domain's standard-cell area, with clock
taps built in for every cluster, and the revision field of ID (bits 7:0) comes
from a pair of tie cells a bit that a metal change can move (specification,
Spare cells and metal-only ECOs; run record 24). The ECO stage now
repairs hold to its margin on sign-off's RC corners, which takes the worst hold
at sign-off from +0.006 to +0.102 ns (run record 25).

The release run ``release-2.2``, a clean checkout of commit c4e0c85 through
``make signoff SIGNOFF_FLAGS=--release`` with an empty ``signoff/pending``,
ended in SIGNOFF PASS for both configurations with the project's own checks
passing at each grade's clocks. Its figures are in the README. A first
release run on commit 05abe3d, with the same layout, failed the project's reset
release report, which counted the unclocked reset pins of the spare flops as
untimed. The report was fixed in c4e0c85 and the run repeated.

The spare clusters are marked in cyan on the 2.2 layout below (``make
spare-image``). The script behind it, ``scripts/marked_image.tcl``, can also
mark the spares that an ECO uses (``USED_LIST``, in red) and the nets it
rerouted (``NET_LIST``, in yellow), each a file of one name a line.

.. image:: images/spares_2_2.png
   :alt: The 2.2 layout with its 31 spare clusters marked

Changes from 2.1:

- RTL: the revision field of ID (bits 7:0) comes from ``revision_ties``, a
  tie-high and a tie-low cell a bit, wired to the cell of the bit's value;
  synthesis and the floorplan step keep all sixteen cells and their nets. ID
  still reads 0x4E430101. ``tb/cells`` gains function models of the two tie
  cells for the tap range's build.
- Layout: 31 spare clusters placed after global placement and locked, found by
  query from the floorplan's regions; spare flops are clock sinks while the
  trees are built and tied off after, which leaves a tap beside each cluster,
  and keep their resets on a reset net of their domain; the region release
  frees only the state read-data flops; the ECO stage times its extraction at
  sign-off's RC corners and repairs hold to 0.12 ns, removing decap cells
  beside the drivers to make room; the tree hook measures the state RAM pin
  lead as setup sees it (run record 24, State RAM clock pins).
- Checks: the floorplan check (CI) counts the spares by kind and holds the
  reach of every domain at placement and on the final DEF; a spare list check
  after every stage; the scan scripts count spare flops apart; the clock tree
  report counts the taps and resets of every cluster; ``make spare-cases``,
  ``make power-cases``, ``make spare-delay``, ``make register-slack`` and ``make
  state-clock-leads``.
- Power breakdown: each flop's domain is traced through the netlist to its
  clock port, at the run's own periods (the old rate match named gated
  core_clk flops hclk's).
- Documents: the specification's section Spare cells and metal-only ECOs,
  with the metal-only ECO procedure; the interface's ID field; the integration
  notes on spares, revision bits and power by domain.

Release 2.1
-----------

Commit 002f796, release run ``release-2.1`` (run record 23).

Release 2.1 is the 133 MHz grade. One layout is signed off as ``nueces_csc``
at 120 MHz and as ``nueces_csc_133`` at 133 MHz, trace reads take two cycles,
and the fusion, channelizer and correlator are split at registers. It was
signed off by the release run ``release-2.1``.

Timing is the sign-off command's own, on its extraction, with 5% OCV and the
specified uncertainty. The figures are from ``release-2.1`` at 120 and 133 MHz
unless the last column says otherwise.

.. list-table::
   :header-rows: 1

   * - target
     - required
     - 2.1 (120 / 133 MHz)
     - source
   * - power in the workload
     - at most 47.4 mW
     - 38.83 / 42.84 mW
     - sign-off power, goals
   * - core_clk setup, slow corner
     - slack >= 0 at 8.333 / 7.5 ns
     - +1.083 / +0.275 ns
     - sign-off slack
   * - hold, every corner, both modes
     - slack >= 0
     - +0.006 ns (a state RAM data input)
     - sign-off slack
   * - gating checks at the leaf gates
     - slack >= 0
     - +2.444 / +1.636 ns, +0.227 ns
     - clock gate report
   * - recovery and removal, every reset pin, both modes, slow and fast
     - slack >= 0, every flop released within one core period
     - 938 pins, removal +0.246 ns
     - reset release report
   * - clock skew per domain
     - <= 0.6 ns
     - 0.451 ns
     - clock tree report
   * - insertion delay core_clk / others
     - <= 3.0 / 2.7 ns
     - 2.178 / 2.374 ns
     - clock tree report
   * - clock-path slew at every tree pin
     - <= 0.5 ns
     - 0.166 ns
     - clock tree report
   * - SRAM clock lead against the latest sink
     - within each pin's bound
     - closest +0.311 of +0.331 ns
     - clock tree report
   * - spare clusters within reach
     - every point of a domain within 380 um (150 um in the ``out_stream`` column)
     - no spares
     - floorplan check on the final DEF
   * - spare taps
     - a clock tap within 150 um for every branch of each cluster's domain, every spare reset on its domain's reset
     - no spares
     - clock tree report
   * - starting utilization
     - 56% at the RTL freeze
     - 58.6%
     - floorplan check
   * - spare cells
     - by kind
     - none
     - floorplan check
   * - trace RAM read over two core cycles
     - assertion in every bench run
     - 12 of 12 runs
     - bench
   * - throughput
     - <= 15.0 cycles a bin
     - 15.00
     - bench workload
   * - stop and restart, seeds 3, 11, 21
     - pass
     - RTL and final netlist
     - ``stop-restart-2.1``, sign-off gatesim
   * - outline
     - die at most 3,350,000 um2
     - 2295.84 x 1459.08 um, 3,349,814 um2
     - sign-off goals
   * - global route
     - no overflow
     - 0
     - ``make timing-classes``
   * - static IR drop
     - <= 3% per rail
     - 0.122% / 0.136%
     - sign-off ir
   * - DRC, kit deck, main and extra rules
     - no marker
     - 0
     - sign-off drc
   * - LVS
     - clean
     - pass
     - sign-off lvs
   * - equivalence
     - final netlist equal to the RTL
     - pass
     - sign-off equiv
   * - coverage
     - 90% of lines and branches
     - 99.64% / 99.36%
     - sign-off coverage
   * - mutants
     - 26 of 30, 14 of 20 control
     - 27 of 30, 17 of 20
     - sign-off mutants
   * - tap range
     - 14 and 16 taps pass
     - 24 / 24 runs
     - ``tap-range-2.1``
   * - size
     - about 32,000 cells
     - 51,222
     - sign-off size

Changes from 2.0:

- RTL: trace RAM reads over two core cycles (launch in r-2, read data loaded
  on the second edge, three assertions in ``sram_trace``, a multicycle of 2 on
  the ``B_DOUT`` pins in ``func.sdc``); fusion stages 4 to 7 split at registers
  (high partial products, fit tests, per-term flags, kept amplitude, magnitude
  order) and its loop registers clocked through leaf gates in their stage;
  the channelizer's and the correlator's multipliers cut at a register, with
  the butterfly sign, the first-term flag and a fresh-product flag per
  butterfly; the output skid head loads through one mux selected by
  ``fus_ready``. Band words reach the trace RAMs two core cycles later and a
  trace window read answers one cycle later (integration notes, Latency).
- Layout: built at 7.5 / 28.125 ns by default; setup repaired to a 0.25 ns
  margin; the state RAM read cones placed beside their pins, the read-data
  nets kept from repair and checked; SRAM clock leads bounded against the
  latest sink, and the state RAM pins moved one tree level up when they do
  not lead their read-data flops; the channelizer's column, the bus region
  and fusion's padding sized so that global route ends without overflow.
  Outline, pins, supply grid, replica gap and decap placement are those of 2.0.
- Sign-off: ``make signoff`` runs both configurations side by side and the own
  reports at each grade's clocks; ``runs/signoff.csv`` holds both
  configurations' rows.
- Views: ``build/views`` (133 MHz SDC and Liberty) and ``build/views_120``
  (120 MHz); GDS, LEF, netlist and SPEF are shared (integration notes).

Release 2.0
-----------

Commit 1973e96, release run ``release-2.0`` (run record 19).

Release 2.0 adds clock gating and power recovery, with band enable in the
sources: leaf clock gates, decap cells and a wider replica RAM gap. It was
signed off at 120 MHz by the release run ``release-2.0``.

Changes from 1.1:

- Sources: the band-enable change of 1.1 moved from its ECO patch into the
  RTL, model, bench, constraints and sign-off configuration; the ECO build
  left the main line (it stays in commit b2874ae).
- Power: the rotating histories of ``chan`` and ``corr`` became addressed entries
  that load once a sample, and 3,498 flops (histories, correlator operands,
  products and accumulators, channelizer band data and newest samples, the
  output queue, the RAM wrappers' address, data and read-data registers) load
  through 452 leaf clock gates behind ``gated_register``. No gated register has
  a reset or a clear. The design review of the change holds P1 to P6 and G1
  to G5.
- Layout: the tree builder puts one buffer under each leaf gate, which the
  kit's single-strength gate needs for the slew; decap cells fill the free
  sites before detailed routing (run record 18); the lower replica RAM
  pair stands one row lower (5.96 um gap, run record 13); the floorplan keeps the
  outline of the RTL freeze. Pins, outline, supply grid and clock roots are
  unchanged.
- Views: new Liberty, netlist, SPEF, SDC, LEF and GDS; the LEF's pins and
  outline are those of 1.0 (integration notes, Views of release 2.0).

Release 1.1
-----------

Commit b2874ae, release run ``release-1.1`` (run record 16).

Release 1.1 adds band enable as a functional ECO on the 1.0 layout
(``nueces_csc-eco``). Its ECO build lives in that commit only, since 2.0 moved
band enable into the sources. The ECO's stages and runs are recorded in
run record 15.

Release 1.0
-----------

Commit 3aa5edd, release run ``signoff-release`` (run record 12).

Release 1.0 is the first release. It ended in SIGNOFF PASS under the release
bars.
