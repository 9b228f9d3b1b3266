=======================================================
cluster-route-6: ECO stage, slew margin, reset controls
=======================================================

1. Run
======

The run took the RTL of commit f18819a, whose egress stage now resets
``egr_tdest`` and ``egr_tlast``, from synthesis to GDS with ``make -C
flow/cluster all`` on 7 threads. Up to the tree it read provisional views
written from the tile's tree database of tile-route-6 (insertion 220.1 ps);
the ECO stage, the final step and sign-off read the routed tile's views of
tile-route-6 (insertion 230.0 ps), whose LEF differs from the provisional
one only in the bounds of the threshold-implant obstructions. The tree step
ran twice from the same placement (section 2).

2. Clock tree
=============

The first tree held every clock net above the leaves to M6 and M7 (12
ohm/um, about 60% of M5's) with repeaters every 140 um. It reached the tile
clk pins at 290.0 to 291.6 ps at SS, against 321 to 323 ps in
cluster-route-5. The tile columns were then padded with one BUFx2 each,
which drove the clk pins of two tiles in 122 ps instead of about 15 and
left the columns at 413 ps; the columns now take a BUFx24, whose first step
is taken as 26 ps (``cluster_clock_balance.tcl``). Global routing of that
tree did not converge. With M6 the only horizontal layer for 1,017 clock
nets, 200 of them crossed one 19-track cell at the ingress column 0 gates,
and the router went on disabling the tree's spacing rule net by net::

  violation type: Horizontal congestion
    srcs: net:ingress.gen_column\[0\].beat_clk
    comment: capacity:19 usage:200 overflow:181
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_ingress.gen_column\[2\].beat_clk

The step was stopped after seven rounds of 30 extra iterations, and the
tree was built again as in cluster-route-5, sized from M5 with repeaters
every 110 um and no layer range of its own.

The following table gives the flow's figures after the tree.

===============================  ====================  ====================  ====================
Figure                           cluster-route-5       first tree (M6, M7)   second tree
===============================  ====================  ====================  ====================
Tile insertion used              205.3 ps              220.1 ps              220.1 ps
Spine branches before the root   --                    433.9 to 449.1 ps     479.9 to 491.3 ps
Tile clk pins, SS                321 to 323 ps         290.0 to 291.6 ps     327.6 to 329.9 ps
Spine mean, SS                   534.0 ps              521.3 ps              549.7 ps
Spine mean, FF                   380.1 ps              358.9 ps              389.7 ps
Budget reference from the mean   --                    0.0 ps, 0.0 ps        -0.1 ps, +0.1 ps
Hold buffers after the tree      6,245 (6.49%)         8,701 (9.03%)         10,654 (10.84%)
Global route overflow            0                     did not converge      0
===============================  ====================  ====================  ====================

The reference register of the port budgets stood within 0.1 ps of the mean
at both corners in both trees, so the lane-input hold buffers do not come
from it, as the record of cluster-route-5 had supposed. The tree's own
report gives the cause. At FF the tile clk pins arrive at 0.82 of their SS
time (268.6 ps for 328 ps), since the tile branch is four BUFx24 stages
with long wires whose delay falls little from SS to FF, while the spine's
registers arrive at 0.71 (389.7 ps for 549.7 ps), since the spine's path
holds delay buffers, whose delay falls to about 0.6: the four at the spine
root take 63 ps at SS and 37 ps at FF, and the balance adds more at the
taps. A lane input from the budget's reference register,
one of the spine's, then reaches a tile whose registers stand 22 ps later
than at SS, relative to the spine::

  363.3 ^ egress.gen_tile[4].buffer.gen_entry[2].stored[37]$_DFF_P_/CLK (reference, FF)
  268.6 ^ gen_tile[4].u_tile/clk
  116.9   library hold time (tile view, FF)
    0.3   slack (MET), after two hold buffers on lane_rsp_ready[4]

The provisional views' fast model also put the tile's clock tree at 0.89
of its slow time (243 ps for 273 ps, ``max_clock_tree_path``), where the
routed tile's views give 0.82. A tree balanced at both corners needs delay
on the spine that falls from SS to FF as the tile branch's wires do, or a
tile branch of the spine's make, which was not tried in this run.

3. Routing and the ECO stage
============================

Global routing of the second tree had no overflow (812,459 um), and its
repair left setup at +10.3 ps and hold at +10.0 ps with 165 more hold
buffers. Detailed routing reached no violation after six passes, in 1 hour
19 minutes on 7 threads, beside the tile's ECO stage and sign-off::

  pass   0      1      2      3      4      5      6
  viol.  12128  1425   896    30     9      3      0

The routed wire length is 728,285 um, of which 338 um lie on M7, since the
tree is built as in cluster-route-5 (section 2).

The ECO stage (``make -C flow/cluster eco``, ``flow/scripts/eco_timing.tcl``)
ran on the routed database with the routed tile's views, whose insertion is
9.9 ps over the provisional views' that the tree was balanced to. The
registers that capture tile outputs were repaired with 6 ps more hold
uncertainty, since flat timing of cluster-route-5 read hold on those paths
3.8 ps short where the cluster's own timing on the tile's views passed. Its
first start stopped at once, since this OpenROAD has no ``all_fanout``; the
registers are now found through timing paths from the tile outputs::

  v1_corner_scan: 114535 routed and 101844 cell V1 cuts, 0 routed cuts under 23 nm corner to corner
  [INFO FLW-0942] 4176 registers on tile outputs repaired with 6 ps more hold uncertainty
  [INFO FLW-0940] Extracted, before repair: setup WNS 36.5 ps, TNS 0.0 ps, hold WNS -30.3 ps
  [INFO RSZ-0038] Inserted 32 buffers in 36 nets.
  [INFO RSZ-0032] Inserted 1293 hold buffers.
  [INFO FLW-0940] Repaired, changed nets estimated: setup WNS 0.4 ps, TNS 0.0 ps, hold WNS 0.3 ps
  [INFO FLW-0941] 3386 cells added, 6761 nets to route again

The extracted hold miss of 30.3 ps counts the 6 ps of added uncertainty,
and its paths were not read in this run; the routed tile's registers stand
9.9 ps later than the tree assumed, which moves hold on every path into a
tile by that much at SS. The stage's router runs over the whole design in its first
pass, as the tile's did, and took 2102 markers into its second pass.

The stage's router stopped at the start of its third pass (709 markers
after the second) on a pin of a net that the stage had not touched::

  [ERROR DRT-1231] Pin egress.gen_tile\[0\].buffer.gen_entry\[0\].stored\[8\]$_DFF_P_/SE does not have access point

The database was not written, so ``5_2_route.odb`` is still the routed
database before the stage. The stage now also routes again the nets of
every cell in the same row and within about 1 um of a new or moved cell
(229 nets for 21 moved hold buffers when tried on the tile's database).
Started again with it, the stage routed 12,045 nets, 5,284 of them
neighbours', and its router went past the point where the first start
stopped::

  [INFO FLW-0945] 5284 nets of neighbouring cells routed again too
  [INFO FLW-0941] 3386 cells added, 12045 nets to route again
  pass   0      1      2
  viol.  6884   1011   (running)

The third pass had run 5 minutes without a stop when the session ended,
so the stage, the final step and everything after it did not finish.

Started again with the same database in the next session, the stage
stopped in its third pass once more, after about 60 minutes of routing,
on another pin that no change had touched::

  [ERROR DRT-1231] Pin egress.gen_tile\[2\].buffer.gen_entry\[0\].stored\[62\]$_DFF_P_/SE does not have access point

The router of an ECO computes the access points of the cells on the nets
that it routes only, and a later pass that rips up a wire beside a cell
whose access was never computed stops on it; the neighbours' nets widen
the set but do not close it. The stage now routes every signal net again
on its global route where ``ECO_REROUTE_ALL`` is set, as the cluster's
Makefile does (FLW-0949), so that the router computes the access of every
pin first; it costs about one detailed route of the whole cluster. Its
first start had just begun routing (3,386 cells added, 61,468 nets to
route again) when the machine was replaced, and the run's databases were
lost with it. The release run (runs/release-1.0.rst) takes the cluster
from a clean checkout with this stage.

4. Sign-off
===========

Sign-off was not run on this cluster: the ECO stage, the final step and
the GDS with the tile of tile-route-6 did not come about.
The figures of the last whole run stay those of cluster-route-5 in
signoff/pending. The DRC marker of that run (V1.S.2 at (479.25, 18.46) um)
was traced to the tile: the router's via on the clock leaf net
``clknet_leaf_9_clk`` stood 20.6 nm corner to corner from the V1 of the
``CLK`` pin of a lane-port clock gate clone, where the technology LEF
spaces V1 cuts by 18 nm and the deck's V1.S.2 wants 23 nm. Every copy of
the tile carried it, and the deck's sampled windows met the copy in
gen_tile[6]. The tile's ECO stage of tile-route-6 found two such cuts and
left none (its record, section 5). The six electrical pins of
cluster-route-5 lie on three 150 um egress bus nets, ``in_data[49]``,
``in_data[15]`` and ``in_data[34]`` of ``egress.gen_column[0].merge.hop``,
driven by AO22x2 cells, where coupling to the neighbouring bits raised the
extracted load slew 1.39 to 1.51 times over the global-route estimate
(234.5, 246.6 and then 343.7 ps on ``in_data[49]`` at placement, global
routing and extraction). No repair after placement had touched them, since
their estimate stood under the 256 ps target of a 20% margin. At a 35%
margin, repair on that global route split all three, to 75 to 89 ps. This
run carries the 35% margin (29 slew repairs at global routing) and the ECO
stage's design repair on the extraction (32 buffers on 36 nets), but no
extraction of its own has been read by sign-off.

5. Open
=======

- The ECO stage and everything after it: final step, GDS, sign-off, flat
  timing, port arrivals and the scan shift on the cluster netlist.
- Lane-input hold buffers: 10,654 (10.84% of the spine's cells) after the
  tree, from the tile branch and the spine's delay buffers falling
  differently from SS to FF (section 2).
- Latency: the spine mean stands at 549.7 ps at SS after the tree, against
  the 450 ps cap, since the spine's own branches reach 480 to 491 ps before
  it waits for the tiles. The trunk held to M6 and M7 reached the tile pins
  31 ps sooner but did not route.
