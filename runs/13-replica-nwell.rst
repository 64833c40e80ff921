NW.b1 at the replica RAMs (replica-nwell)
=========================================

The release run's DRC with the kit's extra rules put 264 NW.b1 markers into the
well report, 66 in each replica RAM (RM_IHPSG13_1P_256x16_c2_bm_bist). Each
marker is a strip 1.66 um wide and 73.34 um tall, and together they fill the
array half of each RAM next to the 2.18 um gap between a mirrored RAM and the
upright one below it (y 654.02 to 727.36 and 729.54 to 802.88, x 464 to 956).
The sign-off command did not count them because they lie inside the RAMs,
which it treats as black boxes. We built small layouts to find out whether the
kit's RAM, the gap or the supply joining of the macro grid causes them.

The rule is NW.b1 of the kit's layout rules (section 5.1, NWell): "Min. PWell
width between NWell regions (different net)", 1.80 um. The deck takes nets
from connectivity, through ntap, Cont and the metal stack, so two NWell shapes
that nothing ties together count as different nets.

How it was run
--------------

``tests/cases/replica_nwell_layouts.py build FOLDER`` reads the RAM's GDS and
LEF from ``$PDK_ROOT`` and writes the layouts below. The joined cases carry the
macro grid of ``flow/pdn.tcl``: Metal5 stripes 2.2 um wide on a 15.12 um pitch
(VSS at 3.0 um, VDD half a pitch above) with Via4 where a stripe crosses a
Metal4 column of VDD!, VDDARRAY! or VSS! of its net, and one TopMetal1 strap
per net across all stripes, so VDD! and VDDARRAY! are one net. The pairs put
an MX RAM over an R0 one as in ``flow/macros.tcl``. With ``--block GDS`` the
western replica pair is also cut out of the built block, grid and all.
``check FOLDER`` runs the kit's deck on each layout with the settings of the
sign-off's well run (tables nwell and nbulay, deep mode, recommended rules on)
on four threads, counts NW.b1 and fails any case whose count differs from the
expected one, or whose deck run failed or did not reach NW.b1::

   export PDK_ROOT=/opt/pdk
   python3 tests/cases/replica_nwell_layouts.py build /var/cache/nueces/nwell/cases \
       --block /var/cache/nueces/release/build/final/nueces_csc.gds
   python3 tests/cases/replica_nwell_layouts.py check /var/cache/nueces/nwell/cases

For each case the deck runs as
``klayout -b -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc
-rd input=CASE.gds -rd report=CASE.lyrdb -rd top_cell=CASE -rd thr=4
-rd threads=4 -rd run_mode=deep -rd no_recommended=false -rd no_feol=true
-rd no_beol=true -rd no_offgrid=true -rd no_angle=true -rd no_pin=true
-rd no_forbidden=true -rd 'tables=nwell nbulay'``. The build took 3.3 s and
the check 37 to 49 s over two runs (2 to 10 s a case).

Results
-------

================= ============================================================ ========
case              layout                                                       NW.b1
================= ============================================================ ========
``ram_bare``      one replica RAM, supply pins open                            0
``ram_joined``    one replica RAM, macro grid on its supply pins               0
``pair_bare``     MX over R0, 2.18 um apart, supply pins open                  0
``pair_joined``   MX over R0, 2.18 um apart, macro grid                        0
``pair_wide``     MX over R0, 5.96 um apart, macro grid                        0
``block_clip``    western replica pair cut from the released block GDS         0
``columns_loose`` the RAM's NWell shapes that reach its top edge, alone         66
``grid_only``     the grid of ``ram_joined`` without the RAM                   0
``wells_apart``   two NWell boxes 1.0 um apart, untied                         1
``wells_tied``    the same boxes tied by ntaps and Metal1                      0
================= ============================================================ ========

.. code-block:: text

   case           expected  found  time s  result
   pair_joined           0      0     4.5  pass
   columns_loose        66     66     2.3  pass  sizes 1.66x73.34; extent x 0.78..236.02, y 45.44..118.78
   block_clip            0      0     7.8  pass
   10 passed, 0 failed

Cause
-----

No real layout breaks NW.b1. The kit's RAM is clean alone, open or joined, and
so is the pair at the placed gap, at one row more, and as cut from the released
block. Neither the gap nor the supply joining makes a marker, and the kit's
layout is not at fault.

The markers come from the layout that the sign-off command writes for its
decks. There a kit RAM is a black box, of which only the metal and NWell
shapes within 3 um of other layout are kept, whole, so that spacing to them is
checked. At 2.18 um each replica RAM lies within that reach of its partner, so
the 68 NWell columns of its array that run to the facing edge are kept, but
not the ntaps, contacts and metal that tie them to VDDARRAY!. Each column is
then a net of its own, and the 1.66 um of PWell between neighbours breaks the
1.8 um rule. The 272 top-level NWell shapes of that layout are exactly the
``columns_loose`` shapes of the four RAMs, and that case gives the same 66
markers a RAM, at x 0.78 to 236.02 and y 45.44 to 118.78 from the RAM's origin
(x 464.46 to 699.70, y 654.02 to 727.36 for ``u_replica_2``).

A chip DRC that reads the kit's RAM GDS therefore sees no NW.b1 here, and no
change is needed. If the sign-off's well report should stay empty as well,
``u_replica_2`` and ``u_replica_3`` can go one row (3.78 um) lower in
``flow/macros.tcl``, which opens the gap to 5.96 um, beyond the 3 um reach.
``flow/pdn.tcl`` plays no part.

The check was seen to fail. With ``ram_joined.gds`` replaced by the loose
columns and ``wells_tied.gds`` removed, it reported ``ram_joined 0 66 FAIL``
and ``wells_tied`` missing, printed ``8 passed, 2 failed`` and exited 1.

Not run
-------

The flow and the sign-off command were not rerun with the wider gap, so an
empty well report at 5.96 um is expected, not seen. Only the well tables ran
on the cases, and no other rule of the deck. The other RAMs of the block were
not cut out and checked on their own.
