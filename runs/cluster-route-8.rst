==========================================================
cluster-route-8: hold mend round on cluster-route-7
==========================================================

1. Run
======

The run took cluster-route-7's routed and repaired database (the flow of
commit e7f5f93 up to its ECO stage, on tile-route-8's views) and ran the
new mend stage on it, then fill, the final report and the GDS:
``make -C flow/cluster all NUM_CORES=12``, in which synthesis to the ECO
stage were up to date and were not run again. A clean ``make signoff``
runs the same stage right after the ECO stage. Sign-off and the own checks
ran on its final databases (sections 3 and 4).

2. Cause and fix
================

cluster-route-7 missed hold by 2.7 ps at FF on one of 20,219 endpoints,
``lane_rsp_ready[0]`` into gen_tile[0]'s ``lane_rsp_ready`` pin. The path
is the input port, its strip buffer ``input359`` and the tile pin, with
45 ps of setup slack at SS. The ECO stage's hold repair stopped on it
(RSZ-0064) after 770 iterations and 576 buffers elsewhere::

  130 |       0 |     104 |            0 |    +0.0% |  -1.658 |  -7.756 | gen_tile[0].u_tile/lane_rsp_ready
  ...
  final |       0 |     576 |            0 |    +0.0% |  -1.658 |  -1.658 | gen_tile[0].u_tile/lane_rsp_ready
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The mend stage (``make -C flow/cluster mend``, ``ECO_STEP=mend`` of
``flow/scripts/eco_timing.tcl``) extracts the repaired database in a
session of its own and reads the flow's SDC again. For every endpoint under
zero hold slack it finds by trial how many BUFx2_ASAP7_75t_R buffers beside
the endpoint's driver bring it to the 10 ps hold margin while its setup
slack stays above the 10 ps setup margin, takes them out again, and then
puts that many in inside the incremental global route. A buffer beside a
strip buffer joins that strip's group. Every net is then routed again on
its global route, as in the ECO stage, and the stage stops if a net has
neither wire nor global route::

  [INFO FLW-0940] Extracted, before repair: setup WNS 10.7 ps, TNS 0.0 ps, hold WNS -2.7 ps
  [INFO FLW-0946] 1 endpoints under zero hold slack
  [WARNING FLW-0947] gen_tile[0].u_tile/lane_rsp_ready: setup -4.3 ps with one more buffer, left at hold 9.5 ps
  [INFO FLW-0948] gen_tile[0].u_tile/lane_rsp_ready: hold -2.7 ps to 9.5 ps with 1 buffers (9.5 ps by trial)
  [INFO FLW-0940] Mended, new nets estimated: setup WNS 10.7 ps, TNS 0.0 ps, hold WNS 2.2 ps
  [INFO FLW-0941] 1 cells added, 55197 nets to route again

A second buffer would give 20.7 ps of hold and take setup to -4.3 ps, so
the endpoint keeps 9.5 ps of the 10 ps hold margin by the estimate.

Three earlier tries of the stage failed and are not part of the flow:

- A buffer placed at the tile pin found no legal site (DPL-0036). The
  buffer now goes beside the driver.
- Routing only the 8 changed nets and 6 of their neighbours again, the
  router's first pass over the whole die left 628 M1 and M2 spacing
  markers, the second pass 628 again, and the third stopped on a pin of
  an untouched net (DRT-1231, ``ingress.gen_column[0].beat[121]`` SI),
  as the ECO stage had in cluster-route-6. The stage now routes every net
  again.
- With the trial buffers put in and taken out inside the incremental
  global route, the buffer's output net got no global route, and the
  router, which reported no marker, left it open. The flat timing check
  found it, as a tile input net annotated only inside the tile. The trial
  now runs before the incremental global route, and the stage checks that
  every net has a global route before detailed routing.

3. Routing
==========

The stage's router, routing every net again on its global route, went
from 12,454 markers after its first pass to none in seven passes (1,551,
829, 24, 1, 1, 0) in 60 minutes on 12 threads; the routed wire is 732,814
um (cluster-route-7: 732,802 um). Fill, the final report, the GDS with the
tiles' merged in and the picture ``runs/vmc_cluster_routed.png`` followed.
Every net of the final database has its wire.

4. Sign-off
===========

``signoff run signoff/vmc_cluster.toml -j 10 -D
tile_views=build/flow/tile/views --record`` (what ``make
signoff-cluster-run`` runs, with ``--record``) ran on the final databases,
with tile-route-8's sign-off (SIGNOFF PASS) in ``build/signoff/vmc_tile``,
from 00:56 to 02:23 UTC::

  SIGNOFF OPEN vmc_cluster (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

A first run from 00:24 was stopped after its slack check, which passed
every item and failed only on the row ``vmc_cluster:slack`` ("nothing
fails under the pending row"); the row was removed and the whole run
started again. ``--record`` wrote the run's 20 figures to
``runs/signoff.csv``, so its record check did not compare them.

===========  ==============================  ==============================
Check        cluster-route-7                 cluster-route-8
===========  ==============================  ==============================
slack        setup +9.3 ps at SS; hold       setup +9.8 ps at SS
             -2.7 ps at FF on 1 of 20,219    (egr_tready); hold +2.1 ps at
             endpoints (lane_rsp_ready[0])   FF (lane_rsp_ready[6] into
                                             gen_tile[6]); every mode
lvs          wells: 9,624 n-wells without    wells: 9,624 n-wells without
             a tap (tool: row)               a tap (tool: row); opens,
                                             shorts, ports and devices
                                             pass
levels       failed on its stale row         passes (the tile's run says
                                             PASS)
ir           VDD 0.689%, VSS 0.652%          VDD 0.690%, VSS 0.651%
clocks       slew 42.5 ps at TT, port skew   slew 42.7 ps at TT, port skew
             11.8 ps at SS                   11.9 ps at SS
power        1,566 mW at TT, workload        1,566 mW at TT, workload
drc          no marker, 647 of 3,234         no marker, 647 of 3,234
             windows                         windows
===========  ==============================  ==============================

The LVS wells item names the same 9,624 wells inside the tiles as before
(signoff 1.6d), and the tile's own run passes wells on the same GDS, so
the item stays a ``tool:`` row with ``make wells`` standing in.


5. Own checks
=============

Run on the final databases of tile-route-8 and this run with ``make -k -j 3
flat-timing port-arrivals tile-budgets wells scan-shift four-state``,
beside the sign-off. ``make views`` wrote and read back both levels' views,
and ``make -k -j 2 views-cases own-checks-cases`` ran their bad inputs:
the two four-state and two scan-shift cases, the three targets cases,
the wells case, the three flat timing cases, the arrivals case and the
budgets case were all caught.

======================  ==========================  ==========================
Check                   cluster-route-7             cluster-route-8
======================  ==========================  ==========================
four-state              passes at both levels       passes at both levels
scan-shift              32 and 280 chains read      32 and 280 chains read
                        back                        back
wells                   1,453 tile and 3,488        1,453 tile and 3,488
                        cluster wells at a tap      cluster wells at a tap
flat timing, setup      -5.9 ps at SS (func,        -5.3 ps at SS (func,
                        mbist), lane_rsp_ready[3]   mbist), the same path
                        into a tile head gate
flat timing, hold       -6.0 ps at FF (func,        passes in every mode:
                        mbist), -3.8 ps (shift),    +1.1 ps at FF (func,
                        lane_rsp_ready[0]           mbist), +0.6 ps (shift);
                                                    tile to spine +8.0 ps at
                                                    FF
port registers, flat    14 of 13,670 outside at     14 of 13,670 outside at
                        SS, worst 52.4 ps early     SS, worst 52.4 ps early;
                                                    FF passes (39.6 ps)
tile budgets            5,338 of 10,854 at SS,      5,341 of 10,851 at SS,
                        6,780 of 11,459 at FF       6,559 of 11,464 at FF
views                   not run                     written and read back;
                                                    three bad inputs caught
bad inputs of the own   not run                     every one caught
checks
======================  ==========================  ==========================

The flat setup miss is on the path that the cluster's own timing reads at
+12.8 ps at SS::

  360.0  940.9 ^ input external delay
   27.0  969.7 ^ hold18917/Y (BUFx2_ASAP7_75t_R)
   37.3 1007.0 ^ input362/Y (BUFx4_ASAP7_75t_R)
   43.1 1050.1 ^ gen_tile[3].u_tile/input233/Y (BUFx2_ASAP7_75t_L)
   84.9 1135.0 ^ gen_tile[3].u_tile/_36163_/Y (OA21x2_ASAP7_75t_R)
   ...
         -5.3   slack (VIOLATED)

The tile's views hold no on-chip variation of the tile's own paths.
``write_timing_model`` ignores ``set_timing_derate``: the slow and fast
views of tile-route-8, written again with the tile's 5% derates added to
the views' SDC, came out byte for byte the same as the released ones. On
this path the derate of the 282 ps from the tile pin to the gate's enable
and of the 214 ps of capture clock inside the tile comes to 24.7 ps, which
flat timing counts and the views leave out. The integration notes now say
so.

6. Open
=======

- Flat setup -5.3 ps at SS on ``lane_rsp_ready[3]`` into gen_tile[3]'s
  head gate, from the views' missing internal derate. The cluster's own
  timing would need it as extra setup and hold uncertainty at the tile clk
  pins (about 25 ps and 12 ps on this path) to see what flat timing sees;
  not tried in this run.
- The mend stage's check that every net has a global route before
  detailed routing was not seen to fail on a bad input.
- Lane-input hold buffers, tile budgets and both clock-latency caps are
  unchanged from cluster-route-7.
