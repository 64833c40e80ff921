Nueces-CSC integration notes
============================

Nueces-CSC is delivered as one hard block, ``nueces_csc``, with its GDS, LEF,
Liberty for each mode and corner, netlist, SPEF and SDC. ``make views`` writes
them into ``build/views``. This note lists what the chip must provide around
the block. Ports, registers and behaviour are in the Nueces-CSC interface
specification.

Placement and pins
------------------

The pins lie on the edges that face their partners: ADC pins west, AHB-Lite
north, the fused stream, ``core_clk`` and the stop handshake east, scan south.
All signal pins are on Metal2 to Metal4. The block routes its signals on
Metal1 to Metal5 and keeps TopMetal2 free for the chip.

Power
-----

The supply straps are vertical TopMetal1 stripes at about 75 um pitch, brought
out as block pins for VDD and VSS. The chip's grid must join every stripe from
TopMetal2. The block's static IR-drop limit is 3% of the supply on each rail
(requirements); in a hierarchy that limit is shared between the levels, so the
chip's own drop down to the TopMetal1 pins must come out of the same 3%.

Clocks
------

============ ========== ================================================================
clock        period     notes
============ ========== ================================================================
core_clk     8.333 ns   from the chip clock pad; may be stopped only after core_stop_ack
adc_clk      31.25 ns   forwarded with the samples; may stop at any time
hclk         16.667 ns  never stops
scan_clk     40 ns      shift mode only
============ ========== ================================================================

The four clocks are asynchronous to each other, and the block's constraints
time no path between them except through its synchronizers. The insertion
delay budget is 3.0 ns on core_clk and 2.7 ns on the others, so the chip can
balance the block's clock pins against its own trees with those figures.

Resets and the stop handshake
-----------------------------

``core_rst_n``, ``adc_rst_n`` and ``hresetn`` are asynchronous and active low.
Each must stay low for two periods of its own clock (specification, Resets).
The block synchronizes their release itself. ``core_stop_req`` is asynchronous;
the controller must see ``core_stop_ack`` through its own synchronizer before
it stops ``core_clk``, and must run ``core_clk`` again before lowering
``core_stop_req``.

Test
----

In shift mode ``test_mode`` and ``scan_en`` are 1, all functional clocks are
replaced by ``scan_clk`` inside the block, the reset synchronizers are bypassed
and the three reset pins must be held high. Eight chains run from
``scan_in[k]`` to ``scan_out[k]``, each within one clock domain. The chain
lengths are written by ``make scan-shift`` into ``build/scan/chains.txt``.

Port timing
-----------

The SDC in ``constraints/`` holds the budgets that the block was closed
against: ADC data 3 to 15 ns after the adc_clk rise at the pin, AHB-Lite inputs
7.5 ns and outputs 6.7 ns, ``fus_ready`` 3.7 ns and the fused stream outputs
4.2 ns, each counted from the mean clock arrival at the block's registers.
Every input is driven by a ``sg13g2_buf_4`` and every output sees 15 fF.
