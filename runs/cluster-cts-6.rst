=====================================================
cluster-cts-6: a wire detour at the spine's root
=====================================================

1. Run
======

From cluster-route-7's placement (the same spine branches and tile column
times to 0.1 ps), the tree step and global routing ran on 4 threads in
scratch work folders, with the tile views of tile-route-8 and three
versions of the spine root's delay in ``cluster_clock_balance.tcl``. The
views now carry the tile's insertion at both corners: the fast view's
session of tile-route-8 wrote 192.7 ps (``vmc_tile_insertion_fast.txt``)
beside the 251.1 ps at SS. The third version is the committed one (commit
5b78809).

2. Cause
========

Before the root's delay, by the flow's estimate::

  [INFO FLW-0978] Tile clk pins due 251.1 ps ahead of the spine's registers at the slow corner, 192.7 ps at the fast.
  [INFO FLW-0956] Spine root: the tiles' registers need 72.6 ps more at SS and 71.7 ps at FF

The spine has to gain nearly as much at FF as at SS (0.99). The tile path
keeps 0.77 of its SS time at FF because a quarter of it is wire: in
tile-route-8's extraction the 88 um port net inside the tile takes 46.4 ps
at SS and 47.7 ps at FF. The root's delay had been BUFx24 stages and BUFx2
delay buffers, which keep 0.6 to 0.7, so the spine was balanced at SS and
fell early at FF, and every lane input took hold buffers.

3. Versions
===========

(a) Two BUFx24 in series, the second 60 um along the spine, so that each
drives 60 um of wire::

  [INFO FLW-0957] Spine root detour, round 0: 60.0 um, 67.7 ps at SS (aim 67.6) and 50.3 ps at FF

0.74: the two buffers' own delay outweighs the two short wires.

(b) One BUFx24, placed along the spine, fed by the trunk's end over the
detour and driving the root back over it, aimed 5 ps short of the need,
with a BUFx2 to finish::

  [INFO FLW-0957] Spine root detour, round 2: 86.4 um, 65.7 ps at SS (aim 67.6) and 52.3 ps at FF

(c) As (b), aimed at the whole need, with the tile columns read again in
every round, since the trunk's end also feeds them and the detour's wire
slows them by 4.7 ps (committed)::

  [INFO FLW-0957] Spine root detour, round 0: 80.0 um, 61.2 ps at SS (aim 76.7) and 48.3 ps at FF
  [INFO FLW-0957] Spine root detour, round 1: 89.5 um, 68.0 ps at SS (aim 77.0) and 54.3 ps at FF
  [INFO FLW-0957] Spine root detour, round 2: 95.3 um, 72.4 ps at SS (aim 77.2) and 58.2 ps at FF
  [INFO FLW-0957] Spine root detour, round 3: 98.4 um, 74.9 ps at SS (aim 77.3) and 60.4 ps at FF
  [INFO FLW-0981] Spine root, finish, round 0: 0 delay buffers, target 562.2 ps, means 559.8 to 559.8 ps
  [INFO FLW-0958] Tile registers against the spine's mean at FF: +12.0 to +14.0 ps (spine 411.4 ps)

The detour keeps 0.81 of its delay at FF, not the 0.93 of the tile's port
net: its buffer and the slews at both ends still scale with the corner.

4. Result
=========

Flow estimates after the tree, and the repair of global routing. The
baseline is cluster-route-7's tree on the same placement (its tile figure
at FF taken with this run's 192.7 ps).

=================================  ==============  ==============  ==============  ==============
Figure                             cluster-route-7 (a)             (b)             (c), committed
=================================  ==============  ==============  ==============  ==============
Spine's mean at SS / FF            568.0 / 405.7   552.6 / 401.3   566.3 / 410.8   559.8 / 411.4
Tile registers against the spine,  -11.6 / +16.0   +4.9 / +19.3    -4.5 / +12.3    +2.4 / +12.0
SS / FF (ps)                                       to +21.4        to +14.3        to +14.0
Hold buffers after the tree        4,376           5,749           3,499           3,437
Setup endpoints at global route    48              --              17              209
Setup WNS after its repair         +10.1 ps        --              +16.1 ps        +11.3 ps
Hold endpoints at global route     2,744           --              1,460           379
Hold buffers at global route       2,955           --              1 (RSZ-0064)    244
Hold WNS after its repair          -5.7 ps         --              -10.6 ps        +9.5 ps
Global route step                  25.6 min        --              25.4 min        10.9 min
Global route overflow              0               --              0               0
=================================  ==============  ==============  ==============  ==============

In (b), hold repair at global route stopped on ``ingress.skid_beat[131]``
at -10.6 ps (RSZ-0064, "Unable to repair all hold checks within margin").

With (c) the tree and global route take 3,681 hold buffers where
cluster-route-7 took 7,331, hold is met at global route, and the spine is
no longer late at SS (its latest register's mean 560.7 ps against 568.0).
The tiles still stand 12 to 14 ps after the spine at FF; cluster-cts-5,
which balanced at FF with buffers alone, took 1,550 hold buffers but put
the spine about 30 ps after the tiles at SS.

5. Decision
===========

Version (c) is in the flow (commit 5b78809) and was taken by release-1.1,
which started the same morning, before its cluster flow reached the tree;
its tree and global route gave the figures of (c) to the digit.

6. Extracted, in release-1.1
============================

The release's routed database before its ECO stage, read with the ECO
stage's extraction (``5_2_route_eco.spef``) by the flow's clock report
(``report_clock_branches``), against the tree step's estimate of the same
tree:

=============================  ==================  ==================
Figure (ps)                    Tree step estimate  Extracted, routed
=============================  ==================  ==================
Spine's mean, SS / FF          560.7 / 411.9       533.9 / 379.4
Tile clk pins' mean, SS / FF   310.0 / 231.7       290.4 / 211.8
Tile registers against the     +0.4 / +12.5        +7.6 / +25.1
spine (views' insertion added)
=============================  ==================  ==================

The detour itself holds in the extraction: from the trunk's last buffer to
the root it takes 66.6 ps at SS and 53.8 ps at FF (0.81), 98 um on M4 out
and 77 um on M6 and 22 um on M4 back. But the routed spine comes 26.8 ps
(SS) and 32.5 ps (FF) sooner than the estimate, and the tile pins only
19.6 and 19.9 ps sooner, so that the tiles stand 25.1 ps after the spine at
FF once routed. The ECO stage then found 2,703 hold endpoints (735 in
cluster-route-9) and inserted 2,668 hold buffers (576), of which 2,234
went into the lane strips: the tree and global route had saved 3,650, so
the release carries about 1,560 fewer hold buffers than cluster-route-9.
The estimate's clock wires (M5 at 19 ohm/um) are slower than the routed
ones, and more so on the spine, whose delay is more wire; a balance on the
extracted database, in the ECO stage, is the next step, though no delay
of buffers and wire keeps more than about 0.81 of itself at FF.
