=========================================================
release-1.5: make signoff with the mended clock balance
=========================================================

1. Run
======

release-1.5 lays both levels out again from the RTL of commit 2f8cd5b
with the cluster's clock tree step of commit f3006f6 (section 2). It ran
the steps of ``make signoff NUM_CORES=11 JOBS=4 CLUSTER_JOBS=12
SIGNOFF_STEPS=5`` phase by phase, by hand, in a fresh clone with an empty
``build/`` and an empty home folder, on a machine of 15 cores and 47 GB.
The clone was made at commit 78db532 and pulled to commit b4bce38 before
the cluster flow began; between the two only the cluster's tree scripts
(``cluster_pre_cts.tcl``, ``cluster_clock_balance.tcl``), a run record
and ``signoff/pending`` changed, so the tile's stages, which read none of
them, stood as built.

=====  ===================================================  ===========  ========
Phase  Steps                                                Start (UTC)  Took
=====  ===================================================  ===========  ========
1      ``make -C flow/tile place check image route``, then   06:55        109 min
       ``make -C flow/tile all`` (ECO stage, final,
       views), 11 threads; ``make model function`` beside
       it on 4
2      ``signoff-tile-run`` and ``cluster-final-run``        08:47        229 min
3      ``signoff run signoff/vmc_cluster.toml -j 12 -D       12:36        114 min
       tile_views=build/flow/tile/views --record``, beside
       ``views``, ``views-cases``, ``four-state``,
       ``scan-shift``, ``flat-timing``, ``port-arrivals``,
       ``tile-budgets``, ``wells`` and ``own-checks-cases``
4      ``targets``                                          14:30        1 min
=====  ===================================================  ===========  ========

The tile's routed database was copied aside between its routing and its
ECO stage (``5_2_route_pre_eco.odb``, outside the flow's inputs), so that
the ECO stage's effect on the tile's clock could be read (section 2.2).
The function runs of phase 1 read the lock item as not applicable, since
that clone had no copy of the locked limits beside it; both sign-off runs
read it and pass it. The cluster's sign-off ran with ``--record``, since
the new layout moves the cluster's recorded figures (section 4.2).

2. Clock latency and tile insertion
===================================

2.1 Cluster: the spine's gated branches
---------------------------------------

The cause is traced in ``runs/cluster-cts-7.rst``. The tree step pads
every spine branch, a tap's free flops or the flops behind one clock gate,
up to the mean of the latest branch, with BUFx2 delay buffers ahead of the
tap buffer or the gate. It measured each branch's step, the delay of one
buffer, from its first round and only ever added buffers. The first buffer
ahead of a clock gate on a long tap net also sharpens the gate's input
slew, so it moves the branch by only a few ps, and the step measured from
it called for too many buffers in the next round: on the tree of this
run's own placement with the flow of commit 78db532, 15 of 53 branches
ended above 560 ps, egress buffer entries among them, their means spread
from 543.1 to 591.3 ps around a spine mean of 557.1 ps, and the latest
register, ``egress.gen_tile[6].buffer.gen_entry[3].stored[83]``, read
599.2 ps, behind five BUFx2 (21.6 ps for the first, 15 to 19 ps for each of
the four added in the second round). How far each gate's first buffer
moves its branch follows the placement, which is why release-1.2 escaped
it and release-1.3 did not, with the same scripts and the same spine RTL.
Inside each branch the builder's own tree spreads its registers by at most
10.5 ps.

Commit f3006f6 mends it for every branch that the balance pads, the tile
columns and the spine's root included: each branch's step is measured
from its last change, a branch gains only whole steps, and one that ends
more than half a step past the target loses its own buffers again. The
same commit lets the trunk's last buffer drive the tile branch's and the
spine branch's first stages itself, where each had a BUFx24 within 1 um of
it (cluster-cts-4), which brings the tile clk pins about 20 ps earlier and
with them every register.

In this run's tree step::

  [INFO FLW-0981] Spine branches, round 0: 121 delay buffers added, 0 taken out, target 502.8 ps, means 403.4 to 502.8 ps
  [INFO FLW-0981] Spine branches, round 1: 60 delay buffers added, 0 taken out, target 502.8 ps, means 484.4 to 500.8 ps
  [INFO FLW-0981] Spine branches, round 2: 0 delay buffers added, 14 taken out, target 502.8 ps, means 495.9 to 531.4 ps
  [INFO FLW-0981] Spine branches, round 3: 0 delay buffers added, 0 taken out, target 502.8 ps, means 495.9 to 508.8 ps

Round 2 found branches up to 28.6 ps past the target, which the old
balance would have kept, and took 14 buffers out.

2.2 Tile: where the insertion comes from
----------------------------------------

The tile's flow is deterministic at a fixed thread count, and this run's
tile repeats release-1.3's: the tree step's estimate (254.7 ps at SS,
190.5 ps at FF, 4,104 hold buffers), the ECO stage's 294 hold buffers and
326 cells, and every sign-off figure (section 3). Its insertion is
therefore release-1.3's 261.8 ps.

The ECO stage of commit f45b620 routes every net again, clock nets too
(``ECO_REROUTE_ALL``). Read with the tile's func constraints at SS, as the
midway clock arrival over the 10,044 register clock pins (the figure that
sign-off's clocks check reports as the mean), by a scratch session:

===============================================  =================
Database and parasitics                          Mean at SS
===============================================  =================
Routed, before the ECO stage (its extraction)    263.02 ps
Final, after the ECO stage (``6_final.spef``)    261.78 ps
===============================================  =================

Routing every net again took 1.24 ps off the insertion, so it is not the
cause of the rise. The rise is already in the tree step's estimate on
placement: 254.1 ps at SS in release-1.2 and 254.7 ps in release-1.3 and
here, the same scripts on the placement of the RTL of commit 2f8cd5b,
whose stream engines' line counters changed the tile's netlist and so its
placement and tree. The final tile's clock path to the register nearest
the mean (``u_ingress.gen_slot[2].data[120]``, 259.6 ps) is: 5.5 ps to
``clkbuf_port`` beside the pin, 67.2 ps from there over the 131 um port
net to the root ``clkbuf_0_clk`` at the core's centre, then 43.4, 30.6,
44.6 and 42.1 ps through three tree levels and a leaf buffer to the clock
gate, and 26.2 ps through the gate. A repeater halfway along the port net
was tried on the tree step's database by a scratch session and moved the
estimate from 254.42 to 257.94 ps at SS (187.58 against 190.30 ps at FF);
it is not in the flow. No tile tree change was made in this run, since
the cluster is built on the tile's views and its layout would have had to
wait for a second tile run. The insertion stays listed and open.

3. Tile
=======

Phase 2's sign-off::

  SIGNOFF PASS vmc_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure is release-1.3's: setup +70.5 ps at SS (``head_select[13]``
to ``lane_rsp_data[447]``), hold +7.4 ps at FF
(``u_write_net.middle[297]`` to ``data_out[297]``), clock slew 51.9 ps at
TT, port skew 37.2 ps at SS with none of 1,958 port registers over
45.2 ps, mean arrival 261.8 ps at SS; the record check passed all 19
items.

4. Cluster
==========

The cluster flow's tree step inserted 6,755 hold buffers (7.19% of the
spine's cells) and ended with the tile registers 14.1 to 14.8 ps after
the spine's mean at FF by its estimate. Global routing had no overflow
(877,300 um); detailed routing took 87 minutes (13,715, 1,584, 916, 37,
9, 8, 8, 0 markers by pass). The ECO stage read setup +16.8 ps and hold
-2.2 ps extracted, inserted 469 hold buffers and routed every net again to
no marker (13,760, 1,644, 1,040, 43, 6, 4, 4, 0). The layout picture is
runs/vmc_cluster_routed.png.

Phase 3's sign-off, with ``--record``::

  SIGNOFF OPEN vmc_cluster (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

Setup +15.9 ps at SS (``ing_tvalid`` to ``ingress.skid_beat[94]``), hold
+5.4 ps at FF (tile 6's ``egr_data[16]`` into
``egress.gen_tile[6].buffer.gen_entry[2].stored[16]``), port skew 16.0 ps
at SS with none of 534 port registers over, mean arrival 524.2 ps at SS.
The record check is not applicable in the run that records; its figures
are in runs/signoff.csv. The lvs item stays the tool row that earlier
runs read; its place count was not read in this run's time.

5. Own checks and figures
=========================

``make targets`` (phase 4)::

  FAIL insertion delay: mean clk arrival at the registers 261.8 ps at SS (sign-off's port_skew/func/SS/clk), limit 200 ps
  FAIL clock latency: latest register at 557.6 ps, spine 548.5 ps (egress.gen_tile[5].buffer.gen_entry[3].stored[16]$_DFF_P_/CLK), tile 557.6 ps (gen_tile[5].u_tile/clk at 259.6 ps and 298.1 ps inside the tile's view), 6670 spine registers and 8 tiles, limit 450 ps at SS
  PASS hold buffers, spine: 7562 hold buffers (repair 7562, mend 0, branch 0, trial 0), 551.3 of 6919.2 um2 (7.97%), limit under 10%
  PASS hold buffers, cluster with its tiles: 45434 hold buffers (repair 45290, mend 0, branch 144, trial 0), 3312.1 of 64806.0 um2 (5.11%), limit under 10%

Every other target passes, the tile's hold buffers at 4.77%.

==================================  ============  ============  ============  ============
Figure at SS unless named           release-1.2   release-1.3   release-1.4   release-1.5
==================================  ============  ============  ============  ============
Clock latency, latest register      589.0 ps      611.0 ps      609.9 ps      557.6 ps
Spine's latest register             557.4 ps      611.0 ps      609.9 ps      548.5 ps
Tile insertion                      261.2 ps      261.8 ps      261.8 ps      261.8 ps
Flat hold at FF                     +2.7 ps       -4.6 ps       +7.4 ps       +7.1 ps
Port registers outside the window   14, 50.3 ps   6, 49.7 ps    6, 50.1 ps    5, 51.7 ps
Tile budgets exceeded, func         5,155 SS,     5,313 SS,     5,043 SS,     5,015 SS,
                                    5,200 FF      5,742 FF      4,860 FF      6,464 FF
Hold buffers, spine                 10.03%        8.95%         9.41%         7.97%
==================================  ============  ============  ============  ============

``make flat-timing`` passes in func, mbist and shift at SS and FF (hold
+7.1 ps at FF, tile to spine; setup +15.5 ps at SS). ``make port-arrivals``
fails at SS: 5 of 13,670 registers outside 45 ps of the mean of 508.7 ps,
worst 51.7 ps early (tile 3's lane-port head gate). ``make tile-budgets``
fails: 5,015 of 10,757 budgets exceeded at SS and 6,464 of 10,793 at FF in
func (mbist the same), ``bist_active`` of gen_tile[0] at 351.9 ps against
300 ps at SS. ``make wells`` passes, and its bad input fails. The other
results of phase 3 (``views``, ``views-cases``, ``four-state``,
``scan-shift``, ``own-checks-cases``) were not read in this run's time.

6. Open
=======

- The cluster latency is under release-1.2's 589.0 ps, but not under the
  450 ps target.
- The tile insertion stays 261.8 ps, 0.6 ps over release-1.2's best: its
  cause is the tree on the new placement (section 2.2), and no tile tree
  change was made.
- Worse than release-1.4: the worst port register (51.7 ps against
  50.1 ps, though 5 registers against 6), tile budgets at FF (6,464
  against 4,860) and hold at FF in sign-off (+5.4 ps against +9.0 ps).
- The views-against-flat comparison of release-1.4 (110 endpoints, up to
  3.4 ps) was not run on this layout.

