Release run of 1.1 (release-1.1)
================================

The release run rebuilt 1.0 and the band-enable ECO from a clean checkout of
commit b2874ae with an empty build folder and ran both sign-offs::

    git clone ... && cd nueces && ln -s EMPTY_FOLDER build
    make signoff SIGNOFF_FLAGS=--release

with an empty HOME. ``make signoff`` ran synthesis, floorplan, placement,
clock trees, global and detailed route, the 1.0 ECO stage, the GDS merge, the
1.0 views with their read-back, the layout picture, the sign-off command on
the 1.0 configuration under the normal bars and the project's own reports on
the 1.0 layout; then the patched copy, its synthesis, the ECO's cones and
stages, the [frozen] table check, the ECO's views with their read-back, the
sign-off command on the ECO configuration under the release bars, and the own
reports on the ECO layout. It took 157 minutes on eight threads (the 1.0
configuration's DRC with the extra rules took 113 of them) and ended with
exit status 0.

A first attempt on commit df687ba was stopped after the
1.0 configuration's ``gatesim`` failed: the gate-level runs of the two stop
tests fail on the same withdrawn-stop miss as the RTL runs, and
``signoff/pending`` listed only the RTL runs. Commit b2874ae lists them.

1.0 configuration (normal bars)
-------------------------------

``SIGNOFF OPEN nueces_csc``: 25 checks passed, among them ``drc`` with the
kit's main and extra rules (6,771 s), ``lvs``, ``slack`` (setup +0.378 ns,
hold +0.053 ns, as in ``signoff-release``), ``equiv``, ``rtl`` and ``record``
(16 of 16 figures within 2% of the record). Open, each on its row of
``signoff/pending``: ``bench`` (16 of 18; ``test=stop`` seeds 3 and 11 fail
on the stop request withdrawn before its acknowledge, FLUSH_COUNT +1),
``gatesim`` (20 of 24; the same two runs on the synthesized and the final
netlists), ``coverage`` and ``mutants`` (can't run while a stop run fails).
The 1.0 layout rebuilt here is the released one; its miss is fixed only in
1.1.

ECO configuration (release bars)
--------------------------------

The sign-off command, run from the patched copy with
``signoff/nueces_csc_eco.toml`` and ``--release``, printed

.. code-block:: text

   N/A   lock         the locked files lie outside a clean checkout, so nothing was compared (line reworded)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  bench        18 of 18 items passed, 45 s
   PASS  crossings    14 of 14 items passed, 100 s
   PASS  grid         7 of 7 items passed, 118 s
   PASS  placement    3 of 3 items passed, 139 s
   PASS  parasitics   3 of 3 items passed, 151 s
   PASS  electrical   19 of 19 items passed, 155 s
   PASS  antenna      1 of 1 items passed, 156 s
   PASS  slack        42 of 42 items passed, 158 s
   PASS  corners      12 of 12 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 215 s
   PASS  coverage     3 of 3 items passed, 222 s
   PASS  constrained  19 of 19 items passed, 283 s
   PASS  clocks       16 of 16 items passed, 283 s
   PASS  sdc          23 of 23 items passed, 285 s
   PASS  exceptions   3 of 3 items passed, 285 s
   PASS  frozen       7 of 7 items passed, 294 s
   PASS  macros       15 of 15 items passed, 602 s
   PASS  routing      6 of 6 items passed, 623 s
   PASS  power        5 of 5 items passed, 640 s
   PASS  gatesim      24 of 24 items passed, 736 s
   PASS  rtl          7 of 7 items passed, 749 s
   PASS  ir           2 of 2 items passed, 814 s
   PASS  lvs          12 of 12 items passed, 969 s
   PASS  drc          3 of 3 items passed, 1057 s
   PASS  mutants      2 of 2 items passed, 1140 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS nueces_csc-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Its figures equal those of ``eco-signoff-record``: setup +0.191 ns (func,
slow), hold +0.105 ns (shift, fast), 1,483 cells added, 392 removed, 128
resized, 6 moved, 3,899 nets rerouted, power 59.22 mW, IR drop 0.133%,
coverage 99.64% / 99.34%, mutants 27 of 30 and 18 of 20. ``equiv`` proved the
ECO's final netlist equal to the patched RTL's synthesis, and ``rtl`` to the
patched RTL; the 1.0 configuration's ``equiv`` and ``rtl`` above did the same
for the 1.0 layout and the frozen RTL. The ECO's final DEF is identical to the
one of ``eco-signoff-record`` and its GDS equal by ``strmcmp`` (the files
differ only in their dates); the rebuilt 1.0 final DEF is identical to the
release 1.0 DEF.

Own reports
-----------

On the 1.0 layout: views PASS, clock trees PASS, reset release PASS, SCAN
PASS, XPROP PASS. On the ECO layout: ``eco-frozen-check`` PASS (392 removed,
6 moved, 29 registers, 14 leaf buffers, the committed table), views PASS,
clock trees PASS, reset release PASS, SCAN PASS (eight chains, 0
mismatches), XPROP PASS on the patched RTL. The clock tree and reset release
reports of the ECO layout are line for line those of ``eco-signoff-record``
(runs/15).

Extra DRC rules
---------------

Under the release bars the sign-off command skips the kit's extra DRC rules
at this size. ``eco-drc-extra`` ran the ``drc`` group under the normal bars,
so with the extra rules, on the ECO GDS of commit a94e8f4: 862 rules, 0
markers, the GDS equal to the database (0 missing shapes, 0 differing
cells); the kit's SRAMs are black boxes and density was not checked (the
command's notes). It took 111 minutes. The release run's ECO GDS is equal to that one
(``strmcmp``), so the result stands for the 1.1 layout.
