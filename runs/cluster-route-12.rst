=====================================================================
cluster-route-12: ECO stage and sign-off on tile-route-12's views
=====================================================================

1. Run
======

The run took release-1.1's routed cluster before its ECO stage (the flow
of commit 5b78809 up to detailed routing, on the tile views of
release-1.1) and ran ``make -C flow/cluster eco final image-routed
NUM_CORES=12`` on tile-route-12's views and GDS (try (c): the tile's
derate in the views' arcs, and the short paths behind ``lane_rsp_ready``
and ``lane_rd_valid`` given their hold inside the tile). The ECO stage ran
from 17:06 to 17:47 UTC, its routing of every net in 36.7 minutes on 12
threads, and the final stage to 17:55. Sign-off and the own checks ran on
its final databases, the tile's sign-off on tile-route-12's (section 4).

The placement, tree and global route are release-1.1's, repaired on the
old views; only the ECO stage saw the new ones. A run from a clean
checkout repairs on them from placement on.

2. ECO stage
============

::

  [INFO FLW-0942] 4176 registers on tile outputs repaired with 6 ps more hold uncertainty
  [INFO FLW-0940] Extracted, before repair: setup WNS -1.4 ps, TNS -1.7 ps, hold WNS -13.9 ps
  [INFO RSZ-0046] Found 4718 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 7497 hold buffers.
  [INFO FLW-0940] Repaired, changed nets estimated: setup WNS 10.7 ps, TNS 0.0 ps, hold WNS -1.0 ps
  [INFO FLW-0925] 7063 repair buffers joined the port strips.
  [INFO FLW-0946] 1 endpoints under zero hold slack
  [WARNING FLW-0947] gen_tile[4].u_tile/lane_rsp_ready: setup -14.5 ps with one more buffer, left at hold 9.3 ps
  [INFO FLW-0948] gen_tile[4].u_tile/lane_rsp_ready: hold -1.0 ps to 9.3 ps with 1 buffers (9.3 ps by trial)
  [INFO FLW-0940] Mended, new nets estimated: setup WNS 10.7 ps, TNS 0.0 ps, hold WNS 0.3 ps
  [INFO FLW-0941] 7524 cells added, 58450 nets to route again

The router went from 12,567 markers after its first pass to none in five
passes (1,499, 838, 25, 0).

==============================  ==================  ==================  ==================
ECO stage                       release-1.1         cluster-route-10    cluster-route-12
==============================  ==================  ==================  ==================
Tile views                      release-1.1         with the derate     tile-route-12 (c)
Hold WNS before repair, FF      -12.2 ps            -23.4 ps            -13.9 ps
Hold buffers inserted           2,668               7,565               7,497
Endpoints left under zero       0                   8 (lane_rsp_ready)  0
Setup WNS after the mend, SS    +11.6 ps            +11.6 ps            +10.7 ps
==============================  ==================  ==================  ==================

The hold buffers nearly triple. They are the lane inputs' hold arcs with
the tile's derate, 13 to 16 ps larger at FF, against a port budget that
counts from the spine's mean register arrival, which stands 25 ps before
the tiles' registers at FF once routed (release-1.1): 7,063 of the 7,497
sit in the lane strips.

3. Own checks
=============

On the final databases of cluster-route-12 and tile-route-12, in a clone
of commit 82d3e41 whose ``build/flow`` folders name those runs:

=============================  ===============================  ===============================
Check                          release-1.1                      cluster-route-12
=============================  ===============================  ===============================
Flat setup, worst, SS          -13.6 ps (``lane_rsp_ready[2]``  -2.1 ps (``lane_rd_valid[4]``
(func, mbist)                  into the head gate)              into ``credits_used[1]``)
Flat hold, worst, FF           +4.9 ps                          +6.1 ps
Flat tile to spine, SS / FF    +187.9 / +5.5 ps hold at FF      +187.7 ps setup, +6.1 ps hold
Flat shift                     passes                           passes
Port registers, SS             10 of 13,670 outside, worst      11 of 13,670 outside, worst
                               -50.8 ps                         -51.1 ps (all lane-port head
                                                                gates of gen_tile[2] and [6])
Port registers, FF             passes (-38.7 ps)                passes (-38.9 ps)
Tile budgets, func SS          5,476 of 10,915 exceeded         5,033 of 10,913 exceeded
Tile budgets, func FF          7,578 of 11,367 exceeded         4,781 of 11,437 exceeded
Views                          written and read back            written and read back; the
                                                                three bad inputs caught
=============================  ===============================  ===============================

The flat setup miss runs from ``lane_rd_valid[4]`` through a lane-strip
hold buffer that the global route's repair had placed on release-1.1's old
views (``hold17393``, 30.2 ps), the port buffer, the tile's own hold buffer
at its pin and two of the branch hold's buffers at ``credits_used[1]``::

  360.0  942.4 v input external delay
   30.2  973.9 v hold17393/Y (BUFx2_ASAP7_75t_R)
   41.3 1015.3 v input339/Y (BUFx4_ASAP7_75t_R)
   34.7 1050.0 v gen_tile[4].u_tile/hold10521/Y (BUFx2_ASAP7_75t_R)
   ...
   29.6 1354.5 v gen_tile[4].u_tile/hold_branch_3_13369/Y (BUFx2_ASAP7_75t_R)
   28.7 1383.2 v gen_tile[4].u_tile/hold_branch_4_13370/Y (BUFx2_ASAP7_75t_R)
         -2.1   slack (VIOLATED)

``credits_used[1]`` lies behind both branch-hold pins and was planned
with ``lane_rsp_ready``'s setup floor (51.8 ps) where ``lane_rd_valid``'s
is 97.0 ps. A stricter floor was tried and halved the gain on
``lane_rsp_ready`` (tile-route-12, try (d)). The rest of the gap to the
cluster's own timing, which reads at least +10 ps here, is the port
budgets' reference (cluster-route-10, section 3).

The views ran before the cluster's GDS was merged again (section 4); their
Liberty, LEF and netlists do not depend on it.

4. Sign-off
===========

The first whole run (``signoff run signoff/vmc_cluster.toml -j 10 -D
tile_views=build/flow/tile/views``, 17:58 to 19:05) read FAIL on drc and
record::

  fail gds/cells: 8 cells differ between the GDS and the database: gen_tile[4].u_tile (vmc_tile) is not at its place in the GDS, ...

The run's folder had been copied from release-1.1's, and the copied
``objects/klayout.lyt`` named the tile's LEF by a path relative to that
run's results folder, so the GDS merge found no LEF for ``vmc_tile``
(``Macro not found in LEF file: vmc_tile - creating dummy macro``) and put
the four mirrored south tiles at their DEF origin, 181.71 um below their
place; the drc deck then read the overlap at the south edge. The file was
written again from the run's own paths, the GDS merged again (the tiles at
y = 187.92 um, as in release-1.1), and the whole run repeated with
``--record`` (19:08 to 20:01)::

  SIGNOFF OPEN vmc_cluster (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

=============  ===============================  ===============================
Check          release-1.1                      cluster-route-12
=============  ===============================  ===============================
slack          setup +10.2 ps at SS, hold       setup +10.1 ps at SS
               +3.1 ps at FF (old views)        (``lane_rd_valid[4]``), hold
                                                +1.2 ps at FF
                                                (``lane_rsp_ready[0]``), on
                                                the views with the derate
clocks         slew 43.0 ps at TT, port skew    slew 42.8 ps at TT, port skew
               10.2 ps                          10.4 ps at SS
electrical     passes, worst slew 0.226 ns      passes, worst slew 0.228 ns
ir             VDD 0.691%, VSS 0.634%           VDD 0.690%, VSS 0.632%
drc            passes                           passes, on the merged GDS
lvs            wells: 9,624 n-wells (tool row)  the same; opens, shorts,
                                                ports and devices pass
levels         the tile's run PASS              tile-route-12's run PASS
record         passes                           figures written to
                                                runs/signoff.csv (cell area
                                                7,202.8 um2, 3.4% over
                                                release-1.1's 6,966.7)
=============  ===============================  ===============================

``make wells`` passes on the merged GDS (1,453 tile wells and 3,488
cluster wells at a tap of their own level), and ``make scan-shift`` reads
back all 32 tile chains and 280 cluster chains.

5. Targets
==========

``make targets`` on both sign-off reports::

  PASS hold buffers: 4340 hold buffers, 316.4 of 7219.5 um2 (4.38%), limit under 10%
  FAIL insertion delay: mean clk arrival at the registers 261.2 ps at SS (sign-off's port_skew/func/SS/clk), limit 200 ps
  FAIL hold buffers, spine: 11174 hold buffers, 814.6 of 7202.8 um2 (11.31%), limit under 10%
  PASS hold buffers, cluster with its tiles: 45894 hold buffers, 3345.7 of 64958.6 um2 (5.15%), limit under 10%
  FAIL clock latency: latest register at 588.7 ps, spine 559.9 ps (ingress.credit_return[1]$_SDFF_PN0_/CLK), tile 588.7 ps (gen_tile[4].u_tile/clk at 296.0 ps and 292.7 ps inside the tile's view), ...

The spine's hold buffers pass their limit in release-1.1 (6.75%) and miss
it here: the derate that the views now carry is hold that the old views
hid, against budgets that count from the spine's mean while the tiles'
registers stand 25 ps after it at FF. Every other target passes as in
release-1.1.

6. Result
=========

- With the derate in the views' arcs and the branch hold inside the tile,
  the cluster's sign-off passes slack on views that now time the tile's
  inputs as flat timing does but for the budgets' reference, and flat
  setup goes from -13.6 ps to -2.1 ps.
- The cost is hold buffers: 7,497 in the ECO stage against 2,668, and the
  spine's share from 6.75% to 11.31%, over the 10% limit.
- Both follow from the clock latency. The 5% derate on each side of the
  uncommon tree (the spine's 560 ps and the tiles' 589 ps, against the
  specification's 450 ps cap and its estimate of 45 ps between a tile and
  a spine register) and the tiles' registers standing 25 ps after the
  spine's at FF set the lane inputs' hold, and no passive delay keeps more
  than 0.81 of its SS delay at FF (cluster-cts-6), so the tree cannot
  balance both corners.
- This run's placement, tree and global route repaired on the old views.
  A run from a clean checkout repairs on the new ones from placement on,
  and its figures may differ.
