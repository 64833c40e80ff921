Band-enable ECO on the 1.0 database (eco-band-enable)
=====================================================

Release 1.1 adds BAND_ENABLE as a functional ECO on the routed 1.0 database.
The patch ``eco/band_enable.patch`` goes onto a copy of the sources, whose
synthesis gives the new logic, and ``eco/eco.mk`` runs the stages below on the
1.0 final database. The patched bench passed all twelve runs (``make
eco-test``). The ECO layout was routed, but it misses setup by 0.81 ns, so the
ECO's sign-off run, its views and the 1.1 release run were not made.

Cones
-----

``eco/cones.py`` compares every endpoint of the 1.0 and the patched synthesized
netlists (register inputs other than clocks, output ports, macro and clock-gate
inputs), with 512 random patterns shared by both and then z3 on what the
patterns left equal, under a budget of 5,000 conflicts a query::

   endpoints compared: 16075 (random simulation of 512 patterns, then z3)
   changed: 155
   added: 58
   proved equal by z3: 15162
   equal in simulation, undecided by z3: 700
   new registers: 29
   cone cells: 1417

The 155 changed endpoints are the band words of fusion (128), ``unrotated``,
``phasor_next`` (16), the 0x0058 decode of ``ahb_regs`` (five registers),
``ahb_hrdata[3:0]`` and ``clkctl.flush_q`` (the withdrawn-stop fix). The RTL's
author listed the same registers. The 700 undecided endpoints are the
unchanged multipliers of fusion and the correlators, which the new synthesis
built differently. They rest on the simulation here; sign-off's equivalence
check would prove the whole netlist.

Stages
------

=============================== =================================================================
stage                           result
=============================== =================================================================
insertion and placement         1,450 cells added (29 registers as scan flops, 4 clock leaf
                                buffers), 674 removed as dead, 155 endpoints rewired, every new
                                flop on a scan chain of its clock domain
repair and global route         1,295 cells added, 362 resized (257 of them 1.0 cells), 244 moved
                                (56 of them 1.0 cells); setup -9.33 ns before, -1.08 ns after
detailed route                  0 antenna violations; extracted setup -0.821 ns, hold +0.093 ns
last repairs on the routed      42 nets touched; setup -0.810 ns, hold +0.093 ns
layout
=============================== =================================================================

Slack is the layout tool's extraction at the slow corner, which reads about
2.7% more wire capacitance than sign-off's.

Cause of the miss
-----------------

The three failing endpoints are ``u_fuse.phasor_next[7]``, ``[15]`` and
``[6]``. The RTL change adds one select term to the phasor update, but the
cone copy takes each changed register's whole fan-in back to registers, so the
whole update (saturation, subtraction, the shift by ALPHA and the add, about
35 logic levels) is rebuilt from the new synthesis and placed into the free
sites left around fusion. In 1.0 the same path had 1.07 ns of slack after a
full placement. Repair then strings inverter pairs along it::

   v  u_fuse.scaled_q[18]$_DFF_P_/Q    (sg13g2_sdfrbpq_1)
   ^  eco_u_fuse._19825_/Y             (sg13g2_nor4_2)
   ...
   v  rebuffer15970/Y                  (sg13g2_inv_4)
   ^  eco_u_fuse._34479_/X             (sg13g2_xor2_1)

A first placement of the new cells from their clock-sharing 1.0 registers put
the cone near the middle of the die (-0.93 ns); placing them from their data
connections alone gave -0.81 ns.

Next step
---------

Copy only the logic that differs: stop each cone at internal nets of the new
netlist that equal a net of the 1.0 netlist (matched by simulation signature,
proved by z3), and connect to the 1.0 cell that drives it. For
``phasor_next`` that leaves the final select, and the unchanged update stays
where the full placement put it.

Not run
-------

The ECO's sign-off configuration (``signoff/nueces_csc_eco.toml``, with the
[frozen] table) was not run, so there are no figures for cells in the [frozen]
check, equivalence, DRC, LVS, IR drop, power or the clocks of the ECO layout,
and no goals on cells_added, cells_removed, cells_resized, cells_moved or
nets_rerouted were set. The clock tree, reset release and scan shift reports
were not run on the ECO layout. The figures come from ``make eco-fix`` at
commit 7ba6c56.
