=====================================================================
tile-route-12: hold of lane_rsp_ready and lane_rd_valid on their short
branches
=====================================================================

1. Cause
========

With the tile's derate in the views' arcs (cluster-route-10), the
cluster's ECO stage left all eight ``lane_rsp_ready`` pins 5.3 to 13.1 ps
short of hold at FF: one more strip buffer broke setup on the same pin at
SS. Inside the tile the pin's input buffer ``input233`` drives one net to
the head gates' enables, the tile's longest path from a lane pin (ICG setup
75 ps at SS), and to the short paths, three gates deep, into
``lane_rd_ready``, the credit counters, the head-select copies and the
queue pointers. A strip buffer outside the tile delays both.

Summed over the two corners that bind, setup at SS and hold at FF, the
views' arcs single out two clk pins (release-1.1's tile views with the
derate; the ring pins, on a 5 ns clock, left out):

==================  ==============  ============  =====
Pin                 Setup arc, SS   Hold arc, FF  Sum
==================  ==============  ============  =====
``lane_rd_valid``   139.5 ps        150.5 ps      290.0
``lane_rsp_ready``  146.9 ps        136.5 ps      283.3
``lane_release[0]`` 69.6 ps         159.4 ps      229.0
any other           under 0 ps      up to 150 ps  under 140
==================  ==============  ============  =====

(the ``lane_rsp_ready`` row is that of the second try below; release-1.1
read 142.6 ps and 158.9 ps).

2. Tries
========

Each try ran the tile's ECO stage, final stage and views
(``make -C flow/tile eco final check-final views``, 14 or 15 threads) on a
copy of release-1.1's routed tile (the same database as tile-route-8's),
its ECO stamp removed, so that the stage ran a second round on it.

(a) The pin's hold budget lowered in the tile's constraints
(``set_input_delay -min -50`` on ``lane_rsp_ready``). The repair buffered
the whole net behind the input buffer, the gate path included, and then a
chain of five buffers ahead of the head-select registers; estimated, setup
stayed at +31.8 ps, but the final report read::

  [INFO FLW-0940] Extracted, before repair: setup WNS 51.8 ps, TNS 0.0 ps, hold WNS -35.6 ps
  [INFO RSZ-0032] Inserted 8 hold buffers.
  [INFO FLW-0940] Repaired, changed nets estimated: setup WNS 31.8 ps, TNS 0.0 ps, hold WNS 10.0 ps
  worst slack max -31.8
     6    7.1   45.8   46.6  761.3 v hold13307/Y (BUFx2_ASAP7_75t_R)
     7   21.4  174.7   87.3 1049.5 ^ hold13312/Y (BUFx2_ASAP7_75t_R)
                             -31.8   slack (VIOLATED)

The constraint was taken back.

(b) Branch hold on ``lane_rsp_ready`` (``flow/scripts/eco_timing.tcl``,
``ECO_BRANCH_HOLD_PORTS``): ahead of the repair, each endpoint behind the
port with less than the margin plus 50 ps of hold slack gets delay buffers
at its own D pin by the mend's trial, while its setup slack stays above
the port's own worst setup slack (51.8 ps, the head gate). 20 endpoints
took 55 buffers; the pin's FF hold arc fell from 158.9 ps to 136.5 ps and
its SS setup arc rose 4.2 ps (fall edge). The final report read setup
+44.6 ps and hold +9.7 ps. On these views the cluster's ECO stage
(cluster-route-11) fixed every ``lane_rsp_ready`` pin but left six
``lane_rd_valid`` pins 1.4 to 11.5 ps short, for the same reason.

(c) Branch hold on both pins, each with its own setup floor (a first start
took the larger floor for both and was stopped)::

  [INFO FLW-1012] branch hold: 20 endpoints behind lane_rsp_ready under 60.0 ps of hold slack, setup kept above 51.8 ps
  [INFO FLW-1012] branch hold: 1 endpoints behind lane_rd_valid under 60.0 ps of hold slack, setup kept above 97.4 ps
  [INFO FLW-0948] u_lane_port.lane_rd_ready$_SDFF_PN0_/D: hold 14.4 ps to 47.6 ps with 3 buffers (47.6 ps by trial)
  [INFO FLW-0948] u_lane_port.read_valid$_SDFF_PN0_/D: hold 22.4 ps to 65.8 ps with 4 buffers (65.8 ps by trial)
  [INFO FLW-0941] 62 cells added, 243 nets to route again

The stage routed the 243 nets to no marker. Seven endpoints stopped short
of the target because one more buffer would have taken their setup under
the floor (FLW-0947), among them ``credits_used[2]`` at 36.7 ps.

(d) After cluster-route-12, a stricter floor was tried on the same
database, up to the ECO stage's plan: an endpoint keeps the highest floor
of the ports whose setup paths reach it, since flat timing read -2.1 ps on
``lane_rd_valid[4]`` into ``credits_used[1]``, an endpoint that try (c)
planned behind ``lane_rsp_ready`` with that port's floor. With it,
``lane_rd_ready`` took one buffer in place of three (hold 25.3 ps in place
of 47.6 ps) and three credit counters none, so the pin's hold arc would
fall by about 11 ps in place of 22 and the cluster's strip buffer on
``lane_rsp_ready`` would come back. The run was stopped before routing and
the rule of try (c) kept.

3. Result
=========

==============================  ==================  ==================
Figure                          release-1.1 tile    tile-route-12 (c)
==============================  ==================  ==================
lane_rsp_ready hold arc, FF     158.9 ps            136.4 ps
lane_rsp_ready setup arc, SS    142.6 ps            145.3 ps
lane_rd_valid hold arc, FF      150.5 ps            124.7 ps
lane_rd_valid setup arc, SS     139.5 ps            139.2 ps
Cells added by the ECO stage    157                 157 + 62
Final setup, SS (flow)          +48.6 ps            +46.1 ps
Final hold, FF (flow)           +9.6 ps             +9.7 ps
Insertion, SS / FF (views)      251.1 / 192.7 ps    251.1 / 192.7 ps
LEF                             --                  the same file
==============================  ==================  ==================

Arcs are the largest of rise and fall, with the derate. Sign-off of this
database is in section 4.

4. Sign-off
===========

``signoff run signoff/vmc_tile.toml -j 3`` on try (c)'s final database,
beside the cluster's ECO stage::

  SIGNOFF PASS vmc_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==============  ==============================  ==============================
Check           release-1.1                     tile-route-12
==============  ==============================  ==============================
slack           setup +50.05 ps at SS, hold     setup +49.3 ps at SS
                +9.6 ps at FF                   (``lane_rsp_ready`` into
                                                ``head_select[15]``), hold
                                                +9.7 ps at FF
clocks          slew 42.3 ps at TT; port skew   the same: slew 42.3 ps, port
                23.3 ps at SS                   skew 23.3 ps at SS
ir              VDD 0.633%, VSS 0.443%          VDD 0.634%, VSS 0.444%
record          passes                          passes (cell area 7,219.5
                                                um2)
==============  ==============================  ==============================

The worst setup path is now a branch-hold endpoint, at 49.3 ps against the
floor of 51.8 ps that the stage's estimate kept.
