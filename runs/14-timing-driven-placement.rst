Timing-driven placement
=======================

The 1.0 layout is placed without timing (``GPL_TIMING_DRIVEN = 0``). The
setting's comment put that down to the scan flops, but no cause was recorded,
so we placed the release layout again with timing-driven placement on to find
the cause and to see whether it would help.

Run
---

The run started from a copy of the release run's build (3aa5edd, whose design
files are the same as those of the current tree) and ran ``make place`` and
then ``make grt`` with ``GPL_TIMING_DRIVEN=1`` on the command line. The
floorplan was built again because the build folder had moved, and its DEF came
out identical to the release's. On eight threads the placement took 36 s with
the floorplan, and clock trees with global route took 22 s. Nothing failed or
hung. The scan chains were stitched as in the release, because the first
global placement, after which they are stitched, is not timing-driven.

Cause
-----

With timing-driven placement on, the flow removes every buffer of the netlist
before global placement. It does that after the hook that buffers the ports
and puts each port buffer into the region of its unit::

    [INFO FLW-0940] Port buffers: 153 joined the region of their unit, 21 stay free.
    [INFO RSZ-0026] Removed 444 buffers.

The 444 are the 174 port buffers and the 270 buffers of the synthesized
netlist. Ports are not buffered again (``DONT_BUFFER_PORTS``), so the placed
database has no port buffers at all. The buffers that the placer's own repairs
add during global placement join no region. Their area is counted against the
3,253 um2 of free cells::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 18349.028 um^2 (+564.03%)
    [INFO GPL-1013] Total timing-driven delta area: 21914.32 (+673.62%)

After placement 1,752 buffers stand outside every region, against 144 in the
release. They are pushed out of the fences as the port buffers once were
(Global route without overflow, Cause), and their nets leave the regions and
come back. The placer also steers by the SDC that the flow writes at the
floorplan, in which the bound of the core_clk-to-hclk status snapshots is lost.
Its worst path, at -1.63 ns, is ``u_ahb_regs.u_core.snap_cfg_ack`` to
``u_ahb_regs.clear_pending_q``, which our SDC bounds to an hclk period.

Nothing in the run points at the scan flops.

Results
-------

Placed slack is from ``build/place/timing.txt`` (slow corner, ideal clocks,
our SDC). The clock tree row is the slack with our SDC before the repair that
follows the tree.

======================================== ================ ==================
figure                                   1.0 (release)    timing-driven
======================================== ================ ==================
buffers removed before global placement  0                444
port buffers in the placed database      174              0
buffers outside every region             144              1,752
HPWL after detailed placement            2.86 m           3.79 m
placed slack, before repair              -1.335 ns        -0.744 ns
placed TNS, before repair                -36.94 ns        -19.56 ns
placed slack, after scratch repair       +0.235 ns        +0.137 ns
slack after clock trees, before repair   -1.40 ns         -0.58 ns
global-route overflow                    0                0
global-route demand (tracks)             427,450          485,277
global-route wire length                 4.10 m           4.53 m
worst slack at global route              +0.40 ns         +0.34 ns
======================================== ================ ==================

Timing-driven placement starts the repairs from less negative slack, but both
layouts close setup after them, and the timing-driven one ends with less
slack and 10% more wire at global route. It would not help the 1.0 layout, so
the setting stays off. It could help once the port buffers are added after global
placement, the placer's buffers can join the regions and the flow's SDC keeps
the crossing bounds, but that was not tried.

Not run
-------

Detailed route, the ECO stage and sign-off were not run on the timing-driven
layout, and neither was the equivalence check of its placed netlist. Hold
after the clock tree repair was +0.10 ns in both, at the flow's own estimate.
