Spare cells, taps and revision ties (spares-m1 to spares-m4)
============================================================

Release 2.2 adds clusters of spare cells with clock taps and a revision field
of tie cells to the 2.1 layout (specification, Spare cells and metal-only
ECOs). Four builds at 7.5 / 28.125 ns led there, each judged at global route
with ``make timing-classes`` and ``scripts/timing_classes.py --groups 300``
against the acceptance of 2.1: every setup class and register group at
+0.22 ns or better at the slow corner, no negative hold at the fast corner, no
overflow. Each build was a full flow from synthesis in a clean clone of the
commit named.

Builds
------

``spares-m1`` (commit feb0104). 27 clusters of 37 cells (999 spare cells) at a
reach of 360 um and 150 um in the ``out_stream`` column, 5 um clear of the
keep-outs. The spare flops' clock and reset pins hung on their branch roots
and reset nets until the tree was built and were both tied off after it; every
core cluster had a flop on the ungated branch. Global route fitted and met the
acceptance. We routed it and ran sign-off's ``nueces_csc_133`` configuration on
it (every group but lock, design, DRC and record): 26 checks passed, none
failed (structure, equivalence, rtl, crossings, clocks, electrical, LVS,
gate-level simulation among them), setup +0.343 ns, hold +0.046 ns, 43.43 mW.
The design review (doc/design_review.rst, K1 to K11) then found that the repair
after the tree had removed 14 of the 30 reset buffers that the spares had
left, and that the ungated branch's leaves served spare flops of several
clusters from far away.

``spares-m2`` (commit 4fb457d). Spare resets kept for good, only clocks tied
off; ungated taps only where a cluster reaches an ungated sink; domain areas
from the flops; two unconnected antenna diodes and eight tie cells a cluster
(38 cells). 31 clusters. Global route left three gcell edges one track over
capacity (Metal2 and Metal4) at the south edge of the ``u_state_lo`` read
region, at (1850 to 1937, 900 to 914) um, beside two clusters that stood 5 um
below the region, where fusion's wires enter it. Not routed.

``spares-m3`` (commit 979f8c4). Clusters 20 um clear of the keep-outs, which
puts the deepest point of that read region 320 um from a place where a
cluster fits, and the reach at 380 um. 28 clusters, no overflow, acceptance
met. Routed. The floorplan check then found the ``out_stream`` column's worst
point 151.7 um from a cluster (reach 150), since a placed cluster's centre
moves a few microns from the grid's, and the clock tree report found nine
clusters without a tap within 100 um: seven on the ungated branch, whose
spare flops the tree builder had grouped into two leaves near the clock root,
one hclk cluster 107 um from its leaf, and one whose reset tree also feeds
logic, which the report's rule did not allow.

``spares-m4`` (commit f45ef5e). The grid keeps 5 um more for the snap and
seeds its first core cluster at the ungated gate; a tap counts within 150 um
(``make spare-delay``: 0.075 ns later on a leaf of seven sinks); a core
cluster takes an ungated tap only within 150 um of an ungated sink; the ECO
stage repairs hold to its margin (runs/25-hold-margin.rst). 31 clusters, 1,178
cells. This is the layout of the records and the release.

Global route against 2.1
------------------------

Setup at the slow corner and hold at the fast corner after global route, worst
endpoint of each class in ns:

============================== ============== =========== =========== =========== ===========
class                          ``closure-m7`` spares-m1   spares-m2   spares-m3   spares-m4
============================== ============== =========== =========== =========== ===========
state RAM reads                +0.301         +0.362      +0.397      +0.332      +0.293
fusion loop                    +0.487         +0.410      +0.637      +0.550      +0.405
channelizer                    +0.421         +0.532      +0.494      +0.613      +0.451
correlator MAC                 +0.584         +0.508      +0.654      +0.452      +0.489
``fus_ready`` into the queue   +0.531         +0.857      +0.980      +0.870      +0.871
hold, fast corner, worst       +0.101         +0.099      +0.100      +0.100      +0.094
overflow, gcell edges          0              0           3           0           0
spare clusters / cells         none           27 / 999    31 / 1,178  28 / 1,064  31 / 1,178
============================== ============== =========== =========== =========== ===========

Every register group of spares-m4 is at +0.293 ns or better. Its worst hold is
the output port ``fus_data[24]`` at +0.094 ns, within the 0.15 ns that the
report keeps, and the ECO stage raises hold to 0.12 ns on the extracted wires.
We did not read the congestion maps cluster by cluster.

State RAM clock pins
--------------------

``make state-clock-leads`` reads each state RAM's clock pin against its
earliest read-data flop on the tree database, with wires from placement as the
tree hook sees them, and at global route. "Setup" takes the flop's early
arrival against the pin's late one, as setup does; "late" compares late with
late, which the hook used in 2.1.

============ ============== ================ ================ ============
build        pin            tree estimate    global route     hook
                            setup / late ns  setup / late ns
============ ============== ================ ================ ============
closure-m7   ``u_state_lo`` +0.075 / +0.266  +0.173 / +0.364  on its leaf
closure-m7   ``u_state_hi`` +0.050 / +0.238  +0.054 / +0.238  one level up
spares-m1    ``u_state_lo`` +0.034 / +0.258  +0.082 / +0.295  on its leaf
spares-m1    ``u_state_hi`` +0.082 / +0.304  +0.095 / +0.308  one level up
spares-m3    ``u_state_lo`` -0.013 / +0.222  +0.053 / +0.277  on its leaf
spares-m3    ``u_state_hi`` +0.057 / +0.292  +0.075 / +0.299  one level up
spares-m4    ``u_state_lo`` -0.029 / +0.206  +0.023 / +0.249  on its leaf
spares-m4    ``u_state_hi`` +0.065 / +0.302  +0.075 / +0.300  one level up
============ ============== ================ ================ ============

The late-to-late lead reads 0.21 to 0.23 ns more than the lead that setup
sees, because the constraints derate early arrivals by 0.95 and late ones by
1.05 over about 2.2 ns of tree. That is the gap of 0.2 to 0.25 ns between the
hook's estimate and global route that 2.1 could not explain: the hook measured
late against late, and the path at global route takes the early capture. The
tree database and global route themselves agree within 0.07 ns in every build
above. The hook now measures the lead as setup sees it, with the early arrival
taken as 0.95/1.05 of the late one because its session holds both corners, and
its target of 0.08 ns is the 0.3 ns of 2.1 in that measure. Its decisions were
the same as before in spares-m1. The state reads still follow the tree from
build to build (+0.293 to +0.397 ns at global route).

Other runs
----------

- ``tap-range-2.2``: ``make tap-range`` in a clean clone of b3d324f (the 2.2
  RTL with the tie cell models in ``tb/cells``): 14 and 16 taps with both
  design files, 48 runs pass.
- ``stop-restart-2.2``: the bench's stop runs from sign-off's bench builds of
  ``make test`` on 2064a3f (the same RTL and bench), seeds 3, 11 and 21 at 7.5 / 28.125 and
  8.333 / 31.25 ns: 15 events each, all pass, with the same words and pulses as
  on the 2.1 RTL (runs/reports/stop_restart_2_2_excerpt.txt). The final
  netlist's runs are in runs/26-release-2-2.rst.
- ``make test`` in a clean clone of 2064a3f: both configurations pass,
  coverage 99.64% of lines and 99.36% of branches, mutants 27 of 30 and 17 of
  20 (survivors 10, 22, 30, 93, 97, 99, as in 2.1).
- ``make spare-cases`` on spares-m3 and on spares-m4: the good layouts pass
  every spare check and each bad variant fails its own (a cluster removed
  where the reach must fail, a spare flop on a chain, a cell dropped, a spare
  moved or resized, a tap filled to eight loads, a spare reset tied).

Not run: the spare cells' own function (their outputs drive nothing until an
ECO), an ECO that uses them, and the congestion of a real metal-only change.
