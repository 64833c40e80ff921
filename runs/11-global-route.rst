Global route without overflow
=============================

The frozen RTL's layout left 4 global-route cells 1 track over the derated
capacity, which the detailed router then absorbed. We wanted the global route
to fit, so that detailed routing starts from routes that are known to fit.

Cause
-----

The congestion report named four cells in a row at y = 878 um, x = 1390 to
1440 um, just east of the column between the replica RAMs and the bus region.
Their nets were mostly AHB port nets (``ahb_hrdata``, ``ahb_hwdata``,
``ahb_haddr``) and the first cells behind them. The port buffers stood at
y = 800 to 880 um, about 600 um below their pins in the north gap::

    ahb_hrdata[15]: output6186/X(1405,869) PORT(1480,1458)
    ahb_hwdata[1]:  input6144/A(1409,850) ANTENNA_14/A(1411,854) PORT(1459,1458)
    net6144:        input6144/X(1409,850) _09816_/A(1562,1077) _09167_/A1(1562,1066) ...

The flow adds the port buffers just before global placement, and they join no
region. The placer keeps cells of no region out of every fence, so the buffers
went to the only free room, the column east of the replica RAMs, and each AHB
net crossed the column edge twice.

Once the buffers sat by their pins (second row below), the overflow moved to
three other cells: the seam between the replica RAM columns, where the
correlators' shared nets run from the upper bands to the lower ones, and the
west edge of the channelizer region. Every overflowed cell in every run lay
under a TopMetal1 strap (the straps stand at x = 33.76 + 37.8 k um): 1394.6
and 1432.4 in the first run, 710.2 and 109.4 in the second, 1999.4 in the
third, 1508.0 in a trial at a lower placement density. Under a strap each
Metal1 rail has a via stack up to TopMetal1, and the stock stacks carry five
cuts a level (2.2 x 0.44 um), so the vertical capacity of those cells is 11
tracks instead of 17.

Fix
---

- Ports are buffered in a hook before global placement, and each buffer joins
  the region of the unit that it serves if that region reaches to within
  100 um of its pin (``flow/port_buffers.tcl``). 152 of 174 buffers joined a
  region; the scan buffers and a few clock-control inputs stay free.
- The ADC, channelizer and bus regions are sized at 55% of their room
  instead of 70%, since they overflowed while the band regions stood at 47%.
  The seam between the replica columns is 20 um instead of 10.
- Each rail's stack to TopMetal1 has two cuts a level
  (``add_pdn_connect -max_columns 2``), which keeps it to 0.7 um below
  TopMetal1. The Metal2 capacity rose from 207,467 to 213,407 tracks and
  Metal4 from 500,439 to 518,263. The stacks carry under 10 uA each on average at
  the workload's 59 mW, and the static drop went from 0.09% to 0.13%.

A trial with Metal2 derated to 0.6 instead of 0.65 also fitted, but it would
only have hidden the blocked tracks from the router, so it was not taken.

Results
-------

Each row is a run of ``make grt`` (``overflow`` is the total of the router's
final congestion report; the worst slack is the flow's at global route).

====================================== ======== ================ =============== ===========
run                                    overflow overflowed cells demand (tracks) worst slack
====================================== ======== ================ =============== ===========
frozen layout, rebuilt at 13806a8      4        x 1390-1440      443,364         0.42
port buffers in their regions          3        seam, chan edge  436,976         0.39
+ regions at 55%, seam 20 um           1        x 1994 (fusion)  396,554         0.46
trial: row 3 at placement density 0.55 1        x 1505 (fusion)  423,186         0.40
trial: row 3 with Metal2 derated 0.6   0        none             394,417         0.41
+ two-cut stacks (dd04159)             0        none             395,679         0.45
====================================== ======== ================ =============== ===========

The maps show cell density in grey, TopMetal1 straps in blue and overflowed
cells in red (``scripts/congestion_map.py``, drawn by ``make grt`` into
``build/grt/congestion.png``).

.. image:: images/congestion_before.png
   :width: 480

.. image:: images/congestion_after.png
   :width: 480

Sign-off on the new layout (``signoff run --only`` everything but the bench
checks and DRC, run ``signoff-grt``, commit dd04159 with the committed bench)
passed lock, design, size, structure, crossings, antenna, grid, placement,
equiv, parasitics, electrical, slack, corners, macros, exceptions,
constrained, clocks, sdc, routing, power, ir, rtl and lvs. Setup slack is
+0.410 ns (func, slow), hold +0.046 ns (func, fast), shift setup +6.95 ns, and
the wire length fell from 3.24 to 2.89 m. Its gate-level runs of ``stop``
failed on a bench edit that had not been committed; the same check on the
committed bench passed 22 of 22.

Timing at placement
-------------------

The flow's own report after placement read -2.51 ns on this layout (-2.94 on
the frozen one). That figure comes from the SDC that the flow writes at the
floorplan and carries from stage to stage, in which the bound of the
core_clk-to-hclk status crossing is lost, so the crossing is timed as a
single-cycle path (``snap_flags[3]`` to ``core_synced_q``). The clock tree
stage reads our SDC again, so repair and sign-off never saw that path.

``make place`` now times the placed database with our SDC at the slow
corner, with ideal clocks, scan flops, clock gates, the 5% derates and the
uncertainty, and repairs setup in a scratch session to give the slack that
the tree's repair can start from (``build/place/timing.txt``)::

    placed         wns  -0.554 ns  tns     -6.60 ns
    repaired       wns   0.335 ns  tns      0.00 ns

The worst core_clk paths after that repair are the trace RAM read paths
(``u_trace_2.rd_data_q[0]``, ``u_trace_2.rd_data_q[15]``,
``u_trace_0.rd_data_q[1]``, +0.33 to +0.34 ns).

Worst paths after routing
-------------------------

From the sign-off timing of ``signoff-grt``:

======================================================= ======== =======================================
path (func)                                             slack ns limited by
======================================================= ======== =======================================
setup, slow: ``u_trace_1.u_macro`` to ``rd_data_q[2]``  +0.410   the RAM's port B read, 6.94 ns of 8.33
setup, slow: ``u_trace_1.u_macro`` to ``rd_data_q[19]`` +0.416   the same read path, another bit
setup, slow: ``u_trace_1.u_macro`` to ``rd_data_q[1]``  +0.430   the same read path, another bit
hold, fast: ``u_state_lo.wdata_q[43]`` to the RAM       +0.046   the RAM's data hold, met by delay cells
======================================================= ======== =======================================

On the read path the RAM's clock pin sees its edge 0.14 ns after the capturing
register does (1.85 against 1.71 ns), because the delay buffer that
``flow/sram_clocks.tcl`` adds for the write side's hold sits on the same pin. The
hold path is padded by the flow to 0.1 ns at its
own estimate, and sign-off's extraction leaves 0.046 ns.
