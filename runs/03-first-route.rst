First routed layout
===================

The first run through clock trees, routing, the ECO stage and the GDS merge
was made on the netlist of 40,942 synthesized cells (before the output
register and the fusion rework landed). Every stage completed, and the flow
itself had nothing left to repair once routed:

============== ========== ========= ========== ================================
stage          setup ns   TNS ns    hold ns    notes
============== ========== ========= ========== ================================
placement      -4.93      -1,121    -0.58      ideal clocks, no timing repair
clock tree     -1.92      -264      n/a        before the repair in the hook
clock tree     0.00       0.00      0.10       after it, 593 hold buffers
global route   0.45       0.00      0.10       3 tracks over derated capacity
detailed route n/a        n/a       n/a        0 violations, 0 antennas
ECO            0.00       0.00      0.05       extracted, nothing to repair
============== ========== ========= ========== ================================

The placement figure is the core reset's recovery path through its
buffer chain, which the placement step does not repair. The ECO saw no setup
or hold violation on extracted wires and touched two nets (slew repair).

Two faults were found on the way. The post-tree check for clocks without a
tree counted the two root gates as registers and put a buffer between the
core clock mux and the gates (FLW-0925 on ``u_core_clk_mux.clk``). Clock gates
no longer count as registers there.

Sign-off's layout and timing groups (``--only
placement,macros,grid,routing,antenna,timing``) then passed every item but one:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: fus_ready
   figures: ... setup_slack_ns=0.43849 hold_slack_ns=0.027933 timed_endpoints=26384

The timing repair after the clock tree rebuilt the logic behind
``fus_ready`` and dropped the buffer that placement had put on the port. A
step after each repair (after the tree and in the ECO) now buffers any data
input port that drives logic directly. The same groups on the next layout,
made from the current RTL (54,994 placed cells), passed the electrical check
with no entry left for this.

================================ ================= ==================
sign-off figure                  route-first       route-sram-clocks
================================ ================= ==================
port_buffers                     fails (fus_ready) passes
setup slack ns                   0.438             0.429
hold slack ns                    0.028             0.042
router violations                0                 0
================================ ================= ==================

The RTL changed between the two runs, so the slack figures compare two
netlists. DRC, LVS, power, IR drop, equivalence and the gate-level bench were
not run on this layout.
