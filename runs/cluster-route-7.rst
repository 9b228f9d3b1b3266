==========================================================
cluster-route-7: on tile-route-8, ECO keeps setup margin
==========================================================

1. Run
======

The run took the RTL of commit f18819a and the flow of commit e7f5f93 from
synthesis to GDS, ``make cluster-final-run NUM_CORES=11`` (that is, ``make
-C flow/cluster views all``) with an empty cluster build folder, from
15:21 UTC, beside the tile's sign-off. It read the routed views of
tile-route-8 (slow view insertion 251.1 ps, against 217.6 ps in
release-1.0) from the start. Sign-off ran on its final databases
(section 5).

2. Changes against release-1.0
==============================

- The ECO stage's hold repair keeps the setup margin (10 ps), and setup is
  repaired once more after it (``flow/scripts/eco_timing.tcl``). In
  release-1.0 the hold repair took setup down to +4.8 ps by its estimate,
  and sign-off read -5.3 ps at SS on ``ing_tdata[4]`` into
  ``ingress.skid_beat[4]``. Tried on release-1.0's routed database, the
  changed repair left setup at +10.9 ps and hold at +0.3 ps by the
  estimate.
- The delay at the spine's root is made of BUFx24 stages up to half a
  stage short of its target and finished with BUFx2
  (``flow/scripts/cluster_clock_balance.tcl``), since four BUFx2 there took
  63 ps at SS and 37 ps at FF (0.59) while the tile clk pins arrive at
  about 0.76 of their SS time at FF.
- The tile's views are tile-route-8's, whose clk pin drives one buffer
  input (about 2.4 fF) in place of the two tree roots and two SRAM row
  buffers over 88 um of wire.

3. Clock tree and routing
=========================

===============================  ====================  ====================
Figure (flow's estimate)         release-1.0           cluster-route-7
===============================  ====================  ====================
Tile insertion used              217.6 ps              251.1 ps
Spine branches before the root   411.3 to 486.8 ps     411.6 to 485.5 ps
Delay at the spine's root        4 BUFx2               3 BUFx24 and 1 BUFx2
Tile clk pins, SS                322.9 to 330.5 ps     303.5 to 306.9 ps
Tile clk pins, FF                243.4 to 251.0 ps     227.4 to 230.5 ps
Spine mean, SS / FF              551.3 / 390.7 ps      568.0 / 405.7 ps
Hold buffers after the tree      6,656 (7.07%)         4,376 (4.76%)
Hold buffers added at global     55                    2,955
route
Global route overflow            0                     0
Global route wire length         808,754 um            812,242 um
Router markers by pass           --                    12,213, 1,669, 964,
                                                       25, 10, 10, 0
===============================  ====================  ====================

The tile clk pins are reached 21 ps sooner at SS than in release-1.0, since
each column buffer now drives two pins of about 2.4 fF where it drove two
tiles' 88 um root nets; the tiles' registers are still later by the 33.5
ps that the views' insertion grew. The spine's root delay overshot its
target (557.5 ps) by 9.2 ps, as its last BUFx2 took 19.7 ps.

Lane-input hold buffers. The hold buffers in the lane strips, counted by
place in the tree database and after global routing:

=====================  ====================  ====================
Lane strips            release-1.0           cluster-route-7
=====================  ====================  ====================
After the tree         5,664                 3,206
Added at global route  0                     2,643
After global route     5,652                 5,849
=====================  ====================  ====================

The tree step's estimate put the tiles' registers nearer the spine at FF,
and its repair left 2,458 fewer strip buffers; global routing's repair,
with its own parasitics, added them back. The cause of that difference
between the two estimates was not found in this run.

ECO stage::

  [INFO FLW-0942] 4176 registers on tile outputs repaired with 6 ps more hold uncertainty
  [INFO FLW-0940] Extracted, before repair: setup WNS 11.0 ps, TNS 0.0 ps, hold WNS -13.5 ps
  [INFO RSZ-0032] Inserted 576 hold buffers.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO FLW-0940] Repaired, changed nets estimated: setup WNS 11.0 ps, TNS 0.0 ps, hold WNS -1.7 ps
  [INFO FLW-0941] 603 cells added, 55196 nets to route again

The repair kept the 10 ps setup margin and left hold 1.7 ps short of zero
by its estimate, with the 6 ps of extra uncertainty on the registers that
capture tile outputs. Its router, routing every net again, went from
12,241 markers to none in seven passes (1,460, 768, 42, 9, 9, 0) in 59
minutes on 11 threads; the routed wire is 732,802 um. Detailed routing
before it had gone from 12,213 markers to none in seven passes as well.
The run ended at 18:21 UTC with the final database, the GDS with the
tiles' merged in, and the picture ``runs/vmc_cluster_routed.png``.

4. Sign-off
===========

``make signoff-cluster-run CLUSTER_JOBS=10`` (``signoff run
signoff/vmc_cluster.toml -j 10 -D tile_views=build/flow/tile/views``) ran
on the final databases, with tile-route-8's sign-off (SIGNOFF PASS) in
``build/signoff/vmc_tile``, from 18:24 UTC::

  SIGNOFF FAIL vmc_cluster (not signed off): 27 passed; failed: levels; open: lvs, slack; not applicable: frozen, antenna, rebuilt, faults

The levels check failed on its pending row alone ("nothing fails under the
pending row vmc_cluster:levels: remove the row"): the tile's run that it
reads says PASS on the same GDS and RTL. The row has been removed since;
the whole run was not started again in this session, so the verdict with
the row gone, which would read OPEN on lvs and slack, is not yet shown by
a run.

===========  ==============================  ==============================
Check        release-1.0                     cluster-route-7
===========  ==============================  ==============================
slack        setup -5.3 ps at SS on 4        setup +9.3 ps at SS
             endpoints (ing_tdata[4]); hold  (egr_tready); hold -2.7 ps at
             +1.4 ps at FF                   FF on 1 of 20,219 endpoints
                                             (lane_rsp_ready[0] into
                                             gen_tile[0]), in func, mbist
                                             and shift
lvs          wells: 9,688 n-wells without    wells: 9,624 n-wells without
             a tap (tool: row)               a tap (tool: row); the rest
                                             passes
levels       the tile's run is OPEN          the tile's run passes; only the stale pending row failed
ir           VDD 0.674%, VSS 0.838%          VDD 0.689%, VSS 0.652%
clocks       slew 51.7 ps, port skew 25.0    slew 42.5 ps at TT, port skew
                                             11.8 ps at SS
power        1,566.5 mW                      1,566 mW at TT, workload
electrical,  pass                            pass
routing
drc          no marker, 647 of 3,234         no marker, 647 of 3,234 windows
             windows
===========  ==============================  ==============================

5. Own checks
=============

Run on the final databases of tile-route-8 and this run with ``make -k -j 3
flat-timing port-arrivals tile-budgets four-state scan-shift wells``, beside
the sign-off. ``make targets`` ran after the sign-off: it fails the tile insertion (261.2 ps at SS against 200 ps) and the cluster latency (latest register 587.4 ps at SS, spine 581.0 ps, against 450 ps), and passes the rest, among them the IR sum (tile 0.63%, cluster 0.69%, 1.32% in all) and the hold buffers (spine 8.27%, tile 4.38%, both levels 4.80%; release-1.0: spine 7.77%). The bad-input cases and
``make views`` were not run again in this session; their last runs are
release-1.0's.

======================  ==========================  ==========================
Check                   release-1.0                 cluster-route-7
======================  ==========================  ==========================
four-state              passes at both levels       passes at both levels
scan-shift              32 and 280 chains read      32 and 280 chains read
                        back                        back
wells                   1,453 tile and 3,488        1,453 tile and 3,488
                        cluster wells at a tap      cluster wells at a tap
flat timing, setup      -1.2 ps at SS (func,        -5.9 ps at SS (func,
                        mbist)                      mbist), lane_rsp_ready[3]
                                                    into a tile head gate
flat timing, hold       passes (tile to spine       -6.0 ps at FF (func,
                        +14.9 ps at FF)             mbist), -3.8 ps (shift),
                                                    lane_rsp_ready[0] into
                                                    gen_tile[0]; tile to
                                                    spine +7.4 ps at FF
port registers, flat    13 of 13,670 outside at     14 of 13,670 outside at
                        SS, worst 52.6 ps early     SS, worst 52.4 ps early;
                                                    FF passes (39.5 ps)
tile budgets            5,418 of 10,743 at SS,      5,338 of 10,854 at SS,
                        6,404 of 11,328 at FF       6,780 of 11,459 at FF
======================  ==========================  ==========================

6. Open
=======

- Hold at FF on ``lane_rsp_ready[0]`` into gen_tile[0] (-2.7 ps in the
  cluster's own timing, -6.0 ps flat): the ECO stage's hold repair, held to
  the setup margin, left it. A last ECO round on that input alone was not
  run in this session.
- Lane-input hold buffers: no fewer after global routing than in
  release-1.0 (section 3); the tile budgets at FF are exceeded more often.
- Clock latency: the tiles' registers now stand 33.5 ps later behind
  their clk pins (tile-route-8's views), and the spine is balanced to them.
