=====================================================================
cluster-route-13: delay cells in the ECO stage's hold repair
=====================================================================

1. Run
======

The spine's hold buffers stand at 11.31% of its cell area in
cluster-route-12, over the 10% limit, and 7,063 of the ECO stage's 7,497
sit in the lane strips. OpenROAD's hold repair picks the buffer with the
most hold delay per area among the cells it may use, and the platform's
``*xp*`` pattern bars the ``HB*xp67`` delay cells, so every hold buffer is
a BUFx2. The trial ran the repair part of the ECO stage
(``flow/scripts/eco_timing.tcl`` up to its hold repair and the setup repair
after it, with no mend and no routing) on release-1.1's routed cluster
with tile-route-12's views, as cluster-route-12 did, with
HB1xp67 to HB4xp67 (RVT) freed for the hold repair alone.

The cells' own tables give the reason for the trial. At 1.44 fF and a
10 ps input slew:

===============  ==========  ===========  ===========  ===============
Cell             Area (um2)  Delay at SS  Delay at FF  FF delay per um2
===============  ==========  ===========  ===========  ===============
BUFx2 (RVT)      0.0729      26.3 ps      14.4 ps      197 ps
HB2xp67 (RVT)    0.0729      50.2 ps      25.2 ps      346 ps
HB4xp67 (RVT)    0.1021      84.6 ps      42.1 ps      413 ps
===============  ==========  ===========  ===========  ===============

2. Result
=========

The repair took HB4xp67 for every hold buffer::

  [INFO RSZ-0046] Found 4718 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO FLW-0940] Repaired, changed nets estimated: setup WNS 10.7 ps, TNS 0.0 ps, hold WNS -6.7 ps
  [INFO FLW-0991] hold buffers by master: BUFx2_ASAP7_75t_R 3677 HB4xp67_ASAP7_75t_R 4656; area 743.2 um2

The following table compares the two repairs. The BUFx2 count includes
the 3,681 hold buffers of the tree and global route, which both runs
share.

===============================  ==================  ==================
Figure                           cluster-route-12    cluster-route-13
===============================  ==================  ==================
ECO hold buffers                 7,497 BUFx2         4,656 HB4xp67
ECO hold buffer area             546.5 um2           475.2 um2
All hold buffers, area           814.6 um2           743.2 um2
Hold WNS after repair, estimate  -1.0 ps             -6.7 ps
Setup WNS after repair, estimate +10.7 ps            +10.7 ps
===============================  ==================  ==================

The delay cell saves 13% of the ECO stage's hold area, about 0.9 points of
the spine's share, which leaves it over the limit (about 10.4%). It saves no
more because no endpoint needs more than 23.9 ps at FF (-13.9 ps and the
10 ps margin), less than one HB4xp67 gives, so each takes one whole delay
cell where it took one or two BUFx2. The worst three endpoints left, all
``lane_release`` inputs, stay 4.2 to 6.7 ps short, where the BUFx2 steps
left 1.0 ps. The change was not kept.

3. Tile clock pins
==================

OpenSTA on cluster-route-12's cluster views and SPEF, with the functional
constraints, gives the clock arrival at each tile's ``clk`` pin as
follows.

=========  ========  ========
Tile       SS        FF
=========  ========  ========
0          294.9 ps  221.7 ps
1          290.8 ps  217.9 ps
2          278.9 ps  207.3 ps
3          292.5 ps  219.7 ps
4          296.0 ps  222.8 ps
5          291.3 ps  218.5 ps
6          281.2 ps  209.6 ps
7          293.0 ps  220.3 ps
Mean       289.8 ps  217.2 ps
=========  ========  ========

Tiles 2 and 6, the column beside the clock's entry, are reached 11 ps
earlier than the rest at SS, where the tree step's estimate had the four
tile columns within 2.2 ps (308.9 to 311.1 ps, release-1.1). Every port
register that the flat check finds outside the window in cluster-route-12
is a lane-port head gate of those two tiles (51.1 ps early at worst). A
balance of the tile columns on the extracted database, ahead of the ECO
stage's repair, is the fix that follows from it. It is not written, and
it would add hold at FF to the lane inputs of those two tiles.
