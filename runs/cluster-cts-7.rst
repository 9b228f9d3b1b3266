===============================================================
cluster-cts-7: the spine's late gated branches and their mend
===============================================================

1. Question
===========

release-1.3 and release-1.4 read the cluster's latest register at 611.0
and 609.9 ps at SS (``make targets``), a spine register behind an egress
buffer entry's clock gate, where release-1.2 read 589.0 ps on a tile
register and the spine's latest at 557.4 ps. The spine's RTL, the
constraints and the tree scripts were the same in all three runs.

2. Run
======

release-1.5's tile flow (commit 78db532) had built its clock tree, the
same tree as release-1.3's to 0.1 ps (mean register arrival 254.7 ps at
SS and 190.5 ps at FF by the estimate, 4,104 hold buffers). From that
database the cluster flow wrote its provisional tile views and ran
synthesis, floorplan, placement and the tree step on 4 threads in a
scratch build folder, first with the tree scripts of commit 78db532
(baseline) and then, on the same placed database, with those of commit
f3006f6 (mended). The provisional view writer writes the tile's insertion
at SS alone (243.6 ps), and the tree step stops without the FF figure
(FLW-0955), so 182.2 ps, the SS figure scaled by the tree's FF to SS
ratio (190.5 / 254.4 ps), was written beside the views by hand for both
runs. The figures below are the tree step's own reports and a scratch
reading of its database after the balance (``4_1_cts_tree.odb``), with
placement estimates at SS.

3. Cause
========

After the builder, the gated branches are later than the free ones: each
passes a clock gate that sits on a long tap net (the net of
``clk_tap_4_gates`` spans 113.5 um and ten gates). The balance pads every
branch to the latest branch's mean, 513.9 ps, with BUFx2 delay buffers
ahead of each gate's clock pin, and measures each branch's step from its
first round. Its log::

  [INFO FLW-0981] Spine branches, round 0: 143 delay buffers, target 513.9 ps, means 413.7 to 513.9 ps
  [INFO FLW-0981] Spine branches, round 1: 49 delay buffers, target 513.9 ps, means 495.9 to 518.9 ps
  [INFO FLW-0981] Spine branches, round 2: 0 delay buffers, target 513.9 ps, means 506.6 to 554.4 ps

The round that found branches 40 ps past the target ended the balance,
since it only ever added buffers. The latest register's clock path, by
the scratch reading::

  599.2 at egress.gen_tile[6].buffer.gen_entry[3].stored[83]/CLK
  517.2 at the gate's output, 499.6 at its CLK pin
  480.9, 465.8, 451.0, 435.4 at the inputs of four BUFx2 added in round 1
  413.8 at the input of the BUFx2 added in round 0, on clk_tap_4_gates

The first buffer takes 21.6 ps but also sharpens the gate's input slew,
so the branch moved by only a few ps; the step measured from it called
for four more, which took 15 to 19 ps each. Of the 53 spine branches, 15
ended above 560 ps, and their means spread from 543.1 to 591.3 ps around a
spine mean of 557.1 ps. Inside each branch the builder's own tree spreads
its registers by at most 10.5 ps. The overshoot depends on how far each
gate's first buffer moves its branch, which follows the placement, so it
changes from one layout to the next.

4. Mend
=======

Commit f3006f6 changes two things in the tree step:

- The balance measures each branch's step from its last change, adds only
  whole steps, and takes its own buffers out again where a branch ends
  more than half a step past the target, for up to eight rounds.
- The trunk's last buffer drives the first stages of the tile branch and
  of the spine branch itself. Each had begun with a BUFx24 within 1 um of
  the trunk's end (cluster-cts-4).

=====================================  ==================  ==================
Figure (SS, estimate)                  Baseline            Mended
=====================================  ==================  ==================
Spine balance, last round              means 506.6 to      means 496.4 to
                                       554.4 ps, target    509.5 ps, target
                                       513.9 ps            503.7 ps
Spine branch means after the balance   543.1 to 591.3 ps   531.6 to 545.1 ps
Spine registers, min / mean / max      538.8 / 557.1 /     526.0 / 538.0 /
                                       599.2 ps            551.7 ps
Spine registers at FF, min / mean /    384.8 / 403.2 /     375.5 / 389.5 /
max                                    435.2 ps            408.7 ps
Tile clk pins                          305.9 to 309.6 ps   283.8 to 286.7 ps
Spine root's detour                    37.1 um, 34.4 ps    20.6 um, 32.7 ps
Tile registers against the spine's     +9.0 to +11.2 ps    +7.9 to +9.3 ps
mean at FF
Hold buffers after the tree            3,221 (3.55%)       2,003 (2.24%)
=====================================  ==================  ==================

The mended balance ran four rounds: 122 buffers added, then 65, then 19
taken out, then none. The latest register is now a free flop of
``clk_tap_5_flops`` (8 registers), 6.6 ps after its branch's mean. The
detour's BUFx24 takes about 30 ps at the least, so the spine ends 7.3 ps
past the tiles' registers at SS (537.1 ps against 529.8 ps), where the
fast corner needs the detour's wire (25.0 ps at FF against a need of
35.2 ps).

5. Not done
===========

Global routing and the later stages were not run on these trees; release-1.5
lays the cluster out with the mend. The tile views were provisional, and
their FF insertion was entered by hand. The provisional view writer's
missing FF insertion is listed in signoff/pending (provisional_views).
