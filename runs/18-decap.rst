Decap cells and M1.b (decap-cases)
==================================

Up to 1.1 the flow filled the rows with plain fill cells, because decap cells
were said to break rule M1.b of the kit, with no record of a run. We built
small layouts to find where a decap cell could break the rule, and then laid
the block out with decap cells both ways.

The rule is M1.b of the kit's Metal1 rules, "Min. Metal1 space or notch",
0.18 um (section 5.16, as the kit's DRC deck states it; the layout rules
document itself was not read). The kit's decap cells carry Metal1 fingers
from the rails down into the cell: ``sg13g2_decap_4`` has them 0.13 um inside
both side edges of its outline, ``sg13g2_decap_8`` 0.175 and 0.185 um inside
its left edge and 0.165 and 0.155 um inside its right edge. Plain fill cells
have only the rails. A decap cell is therefore clean beside any kit cell, but
a Via1 pad of the router that ends less than 0.05 um inside its own cell's
edge comes within 0.18 um of such a finger. The router does not see a decap
cell that arrives after routing.

How it was run
--------------

``tests/cases/decap_m1_layouts.py build FOLDER`` reads the kit's cell GDS and
writes the layouts below; with ``--fill-block`` and ``--placed-block`` it also
cuts 6 x 7.56 um windows around the four places of a routed block where a
Via1 pad comes closest to a decap cell's Metal1. ``check FOLDER`` runs the
kit's main rules on each layout and compares the markers with those written in
the script. ``make decap-cases`` does both. The pads of the ``pad_`` cases are
drawn to the router's Via1 (Metal1 0.29 x 0.21 um), not taken from a route.

Results
-------

======================= ============================================================== =================
case                    layout                                                         markers
======================= ============================================================== =================
``decap4_alone``        one ``sg13g2_decap_4``                                          none
``decap8_alone``        one ``sg13g2_decap_8``                                          none
``decap_pairs``         decap cells abutting each other                                none
``decap_fill``          decap cells between fill cells                                 none
``decap_ties``          decap cells beside tie and antenna cells                       none
``decap_logic``         each of the kit's 75 logic cells between decap cells           none
``decap_rail_vias``     decap rows under the grid's two-cut Via1 stacks on the rails   none
``pad_flush_decap4``    Via1 pads ending at the outline of ``sg13g2_decap_4``           M1.b 4
``pad_flush_decap8``    the same beside ``sg13g2_decap_8``                              M1.b 3
``pad_flush_fill2``     the same beside ``sg13g2_fill_2``                               none
``pad_inset_decap4``    Via1 pads 0.05 um inside the outline                           none
``decap_ram``           decap rows abutting the replica RAM                            M1.b 82 and more
``fill_ram``            fill rows abutting the replica RAM                             M1.b 82 and more
``block_fill_0`` to 3   windows of the block with decap placed after routing           none
``block_placed_0`` to 3 windows of the block with decap placed before routing          none
======================= ============================================================== =================

The four markers of ``pad_flush_decap4`` are 0.130 x 0.458 um at x 0.000 and
1.790 um, between each pad and a finger; in ``pad_flush_decap8`` the left VDD
finger at 0.185 um passes. The RAM cases break M1.b where any row cell abuts
the RAM's edge cell, whose Metal1 sits 0.06 um inside its outline, fill or
decap alike; the flow keeps every row cell 40 um from the RAMs. The check
failed as it should when ``pad_flush_decap4`` was given 3 markers, and on a
case file with the wrong top cell, an unreadable one and a missing one.

On the whole block (the 2.0 RTL, before the outline was frozen), built once
with the decap cells in FILL_CELLS after routing and once with them placed
before detailed routing, the kit's Metal1 rules found no marker, and the main
rules found only the 3,072 off-grid Metal1 pins inside the kit's RAMs, as with
plain fill. No Via1 pad came within 0.260 um of a decap cell's Metal1 in either
build (769 places under 0.4 um), because the router keeps its pads well inside
their cells. So the cause that the old comment named does not arise on this
block, and we found no record of the setup that once gave markers.

Fix
---

The flow now places decap cells in the free sites before detailed routing
(``flow/decap.tcl``, the PRE_DETAIL_ROUTE_TCL hook), so the router sees their
Metal1 and the rule holds whatever the router does with its pads. Plain fill
closes the gaps that no decap cell fits and is taken out again, to be placed
after routing as before. The decap cells are locked, so the ECO stage's
``remove_fillers`` leaves them where the router saw them. In the trial build
the router placed 6 antenna diodes instead of 12, and the slack and router
violations did not change (setup 0.46 ns, hold 0.06 ns, 0 violations).

The kit's Liberty gives decap cells no capacitance, so ``make
decap-capacitance`` (``scripts/decap_capacitance.py``) measures it with a short
small-signal run (1 MHz, at the supply voltage) of the kit's cell netlist with
the kit's MOS models: ``sg13g2_decap_4`` 17.9 fF and ``sg13g2_decap_8``
35.5 fF at the typical corner, 17.1 and 33.8 fF at slow, 18.6 and 36.9 fF at
fast. The block's count and total are in the release record (runs/19).

Not run
-------

The kit's extra rules and density rules did not run on the trial builds; they
run on the release GDS. The block windows cover only the four closest places of
each build. The capacitance script was seen to fail (exit 1) when the kit's
models could not be read.
