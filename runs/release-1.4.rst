==========================================================
release-1.4: ECO on release-1.3 with early view arcs
==========================================================

1. Run
======

release-1.4 is an ECO on the routed cluster of release-1.3
(``runs/release-1.3.rst``; RTL of commit 2f8cd5b, flow of commit f45b620).
The tile's views gave each clock-to-output arc its late arrival alone,
which the cluster also took for early paths, so the cluster's hold repair
and sign-off saw more hold slack than flat timing found (section 2). The
views now carry an early arc beside each late one (commit febac0d), the
project's flat timing reads the constraints that the cluster's sign-off
reads (commit 08825ee, section 3), and the cluster's ECO stage was run
again on release-1.3's routing with the new tile views. The tile's layout
is release-1.3's, unchanged.

The run is a copy of release-1.3's clone and ``build/`` folder, pulled to
commit 08825ee, so that every stage whose inputs did not change stood as
built; it ran with an empty home folder on a machine of 15 cores and
47 GB:

=====  =======================================================  ===========  ========
Step   Command                                                  Start (UTC)  Took
=====  =======================================================  ===========  ========
1      ``make tile-final NUM_CORES=11``: the tile's views        19:41        9 min
       written again, every stage before them as built
2      ``make signoff-tile-run JOBS=4``, beside step 3           19:50        29 min
3      ``make cluster-eco-run NUM_CORES=11``                     19:50        78 min
4      ``make -k -j 5`` of ``signoff-cluster-eco-run``,          21:08        85 min
       ``views``, ``views-cases``, ``four-state``,
       ``scan-shift``, ``flat-timing``, ``port-arrivals``,
       ``tile-budgets``, ``wells`` and ``own-checks-cases``
5      ``make targets``                                          22:33        1 min
6      ``make model``                                            20:20        1 min
=====  =======================================================  ===========  ========

``make function`` was not run again: the RTL and the benches are those of
release-1.3, and both levels' sign-off runs above include the same bench,
coverage and mutant checks.

``make signoff`` from a clean checkout, which would lay the cluster out
again from synthesis with the new views, has not been run at commit
08825ee.

2. The tile's views
===================

2.1 Cause
---------

OpenSTA's ``write_timing_model`` gives each clock-to-output arc the late
(max) arrival at the output port alone, and a reader takes the one table
for early and late paths. Timed alone at FF with a load of 5.76 fF on
``egr_data[20]``, release-1.3's tile gives 254.6 ps early and 268.8 ps
late from ``clk``; its FF view read 267.8 ps at that load. The tile's clock
tree alone puts the egress register's clock pin at 198.7 ps early and
210.1 ps late, since Liberty gives each pin a capacitance range and the
tree's long wires carry it into their slews (138.5 ps and 147.8 ps at the
first tree buffer). The view's table was the late one: the cluster's hold
repair and sign-off timed the path out of the tile from the late arrival,
which is the 8.2 ps of the gap that release-1.3's record found in the
view's arc.

2.2 Mend
--------

``flow/scripts/view_outputs.tcl`` runs in each view writer after
``write_timing_model`` and ``view_ocv.tcl``: the tile's flow views, the
cluster flow's provisional tile views and both levels' hand-off views. It
times every output at each load of its arc's table, with the parasitics
read again at each load, since OpenSTA keeps a net's reduced model from the
load that it first timed it with (``egr_data[20]`` read 254.0 ps at
5.76 fF after a timing at 1.44 fF, and 254.6 ps alone). The late arrivals
and slews replace the arc's tables, and an early arc with the early ones
is written beside it. Both arcs carry a condition that always holds on
``test_mode``, written differently. Without it OpenSTA kept only the
first of two like arcs; with a condition on the early arc alone, under case
analysis it took the early arc for late paths too (a two-arc test cell:
179.1 ps for both, against 179.1 and 199.1 ps with both arcs conditioned).

The step then reads the written file back and fails (FLW-1013) where an
output's earliest arc gives more than the netlist's early arrival, or its
latest arc less than the late one, at any load of the table, beyond
0.01 ps. ``flow/scripts/view_outputs_check.tcl`` runs that check alone.

2.3 The check on release-1.3's views
------------------------------------

Run alone on release-1.3's FF view of the tile, against release-1.3's
tile::

  [ERROR FLW-1013] 20203 of 20412 clock-to-output arc values in vmc_tile_fast.lib
  give more time than the netlist, worst 155.92 ps (lane_rsp_data[447] rise
  early at 1.44000 fF: 420.21 in the view, 264.29 in the netlist)

The late side fails too where the writer's tables fall under the
netlist: at 92.16 fF on ``egr_data[20]``, 359.3 ps in release-1.3's view
against 370.7 ps measured. The new views pass it: 20,412 values at each
corner. ``views-cases`` removes the early arcs from the new FF view and
runs the check on it; it fails with 10,206 of 20,412 values (the early
half), worst 157.5 ps on ``lane_rsp_data[447]`` at 2.88 fF.

2.4 The cluster on the new views
--------------------------------

``signoff run signoff/vmc_cluster.toml --only slack`` on release-1.3's
cluster, with the new tile views in place of release-1.3's, reads hold at
FF -6.3 ps in func, mbist and shift, on tile 6's ``egr_data[93]`` into
``egress.gen_tile[6].buffer.gen_entry[2].stored[93]`` (5 of 20,219
endpoints, 17 ps in all), where release-1.3's sign-off read +5.9 ps and
flat timing -4.6 ps. Setup at SS stays +9.7 ps, hold at SS reads +22.4 ps
and at TT +10.6 ps.

Timed endpoint by endpoint at FF in func on release-1.3's netlists, the
2,649 spine endpoints behind a tile output with hold slack under 50 ps in
both timings read, on the new views less flat, -2.43 ps to +2.19 ps
(median -1.66 ps; both sessions in sta with the same constraints, the flat
one as ``make flat-timing`` reads it, section 3). 109 endpoints read up to
2.19 ps more slack on the views than flat, all on egress buffer entries.
On the worst, ``egr_data[119]`` of tile 2, the view's arc ends 5.7 ps
later than the tile's output buffer does flat, and the cluster's wire after
the pin takes 3.4 ps against 6.8 ps flat: the view's arc was measured with
the load lumped at the tile's pin, where flat the output buffer drives the
tile's and the cluster's wire as one network. The cluster's ECO repair
times tile outputs with 6 ps more hold uncertainty, which covers this.

3. Flat timing's constraints
============================

Release-1.3's two flat misses in shift, ``ingress.skid_beat[27]`` and
``[23]`` from ``ing_tvalid`` (-0.7 and -0.2 ps), lie in the spine alone,
where the cluster's sign-off read +5.9 ps or more. Two differences in what
the flat sessions read gave them:

- The port budgets count from the register nearest the mean clock arrival
  (sign-off's ``at_mean_arrival``). Sign-off times the tiles as views, so
  the mean is the spine's; flat, the tiles' registers count too. In shift
  at FF on release-1.3, the flat session picked
  ``gen_tile[0].u_tile/gen_bank[1].u_bank.u_collar_b.expected[25]``
  (371.5 ps early, 426.1 ps late), where sign-off's reference at FF was
  ``egress.gen_tile[1].buffer.gen_entry[3].stored[34]`` in every mode.
- In shift, ``scan_en`` holds the ICG cells' ``SE`` at 1, and the kit's
  ICG has a condition ``(ENA) + (!ENA * SE)`` on its falling CLK to GCLK
  arc. OpenSTA then takes that arc in place of the unconditioned rising
  one, so no rising edge passed the gates and the registers behind them
  had no clock: the flat session found no arrival at sign-off's reference
  register. Sign-off's timer reads the sequential libraries without that
  condition.

``checks/flat_design.tcl`` now defines ``cluster_port_reference``, which
the cluster's SDC calls in place of ``at_mean_arrival`` where it is
defined, with the tiles' registers left out of the mean and of the choice,
and the flat sessions read copies of the sequential libraries without the
ICG arcs' condition. On release-1.3's netlists, func and shift at FF then
both count from ``egress.gen_tile[1].buffer.gen_entry[3].stored[34]``, as
sign-off does, and read hold -4.6 ps on the tile-to-spine path of tile 5's
``egr_data[20]`` alone; the ``ing_tvalid`` endpoints no longer miss. In
shift the egress buffer entries behind their gates are now timed, and
show the same -4.6 ps as func.

4. ECO stage
============

``make cluster-eco-start`` kept release-1.3's routed cluster
(``results/5_2_route.odb``, after its own ECO stage and before fill) as
``build/eco/vmc_cluster_start.odb``, the frozen start of
``signoff/vmc_cluster_eco.toml``. ``make cluster-eco-run`` then ran the
cluster's ECO stage on that database with the new tile views, as the flow
runs it (``ECO_TILE_HOLD_EXTRA=6``, every net routed again on its global
route), followed by fill, the final report, the GDS and the picture. ORFS
ran each of those steps without its checks of the earlier stages, since
the cluster's synthesis depends on the tile views, which are newer than
the routing.

Extracted before the repair, under the flow's constraints with the 6 ps
more hold uncertainty on the 4,176 registers behind tile outputs, the
stage read setup +9.6 ps and hold -12.3 ps. ``repair_design`` inserted 9
buffers on 15 slew misses, ``repair_timing`` resized one cell for setup
and inserted 496 hold buffers on 780 hold endpoints, and the estimate
after it read setup +10.8 ps and hold +10.0 ps. No endpoint was left for
the delay-buffer mend. 505 cells were added and legalized with every other
cell locked (largest move 1.1 um), and 56,195 nets were routed again: the
router took 14,048 markers to none in seven passes (14,048, 1,711, 998,
17, 2, 2, 0) and 64 minutes. The stage took 69 minutes, and fill, the
final report and the GDS 9.

5. Sign-off
===========

``vmc_tile`` (``make signoff-tile-run``, on release-1.3's tile): SIGNOFF
PASS, 29 checks passed, setup +70.5 ps at SS, hold +7.4 ps at FF, as in
release-1.3.

``vmc_cluster`` (``make signoff-cluster-eco-run``, on the new tile views):
SIGNOFF OPEN, 30 checks passed, ``lvs`` open on its ``tool:`` row alone
(9,760 n-wells read without a tap, all inside the tiles, as in
release-1.3). Setup +10.3 ps at SS (``lane_rd_valid[2]`` into tile 2),
hold +9.0 ps at FF (a spine path, ``egress.gen_column[1].merge.hop``),
+20.4 ps at TT and +32.7 ps at SS, in func, mbist and shift alike. The
frozen check passed all seven items against the ECO's start: 505 cells
added, none removed, 2 resized, none moved, 20,613 nets rerouted. The
record check passed all 22 items against the figures recorded from
release-1.3 (cell area 7,014.9 um2, wire 806,892 um), so the run table was
not recorded again. Clock slew 40.4 ps at TT, port skew 18.9 ps at most,
IR drop 0.66%, power 1,567.8 mW, DRC clean.

6. Own checks
=============

=======================  =====================================================
Check                    Result
=======================  =====================================================
``make flat-timing``     passes in every mode: hold +7.4 ps at FF (tile to
                         spine +13.3 ps, spine to tile +28.2 ps) and +32.9 ps
                         at SS; setup +8.0 ps at SS. The flat sessions count
                         the budgets from the registers that sign-off's
                         effective constraints name at SS and FF, in every
                         mode and for both clocks
``make port-arrivals``   fails at SS: 6 of 13,670 registers outside 45 ps of
                         the mean, worst 50.1 ps early, tile 2's lane-port
                         head gate; FF passes (worst 36.8 ps)
``make tile-budgets``    fails: 5,043 of 10,872 pin budgets exceeded at SS
                         and 4,860 of 10,861 at FF in func (mbist the same);
                         ``bist_active`` of gen_tile[0] at 354.7 ps against
                         300 ps at SS
``make targets``         fails on the tile's insertion (261.8 ps at SS against
                         200 ps) and the cluster's latency (609.9 ps at SS
                         against 450 ps, a spine egress buffer entry); hold
                         buffers: tile 4.77%, spine 9.41% (9,059), cluster
                         with its tiles 5.27%
``make four-state``,     pass at both levels
``make scan-shift``
``make wells``           passes (1,453 tile wells, 3,488 cluster wells)
``make views``           written and read back; every bad input of
``views-cases`` and      ``views-cases`` and ``own-checks-cases`` caught
``own-checks-cases``
``make model``           passes
=======================  =====================================================

Each timing view of both levels passed its own FLW-1013 check as written.

7. Figures against release-1.2 and release-1.3
==============================================

=================================  ===============  ===============  ===============
Figure                             release-1.2      release-1.3      release-1.4
=================================  ===============  ===============  ===============
Flat hold at FF                    +2.7 ps          -4.6 ps          +7.4 ps
Clock latency, latest register     589.0 ps         611.0 ps         609.9 ps
Tile insertion at SS               261.2 ps         261.8 ps         261.8 ps
Tile budgets exceeded, func        5,155 SS,        5,313 SS,        5,043 SS,
                                   5,200 FF         5,742 FF         4,860 FF
``bist_active`` of gen_tile[0]     329.1 ps         357.4 ps         354.7 ps
Port registers outside, SS         14, 50.3 ps      6, 49.7 ps       6, 50.1 ps
=================================  ===============  ===============  ===============

The ECO changed neither the tile nor the cluster's clock tree cells and
places (frozen, clock_tree), so the tile's insertion stands as release-1.3
laid it out, and the cluster's latency moved 1.1 ps with the wires that
the ECO routed again. Both stay worse
than release-1.2's; the RTL change of release-1.3 touched only the tile's
stream engines' line counters, and the difference is the placement and
tree of a new layout run, not traced further. Tile budgets are now under
both earlier runs' counts.

8. Open
=======

- ``make signoff`` from a clean checkout of commit 08825ee, which lays the
  cluster out from synthesis with the new views, has not been run.
- On the new views, 110 of 2,623 tile-to-spine endpoints with hold slack
  under 50 ps at FF read more slack than flat timing does, by up to 3.4 ps
  (tile 6's ``egr_data[119]``; -2.42 ps to +3.40 ps, median -1.71 ps; the
  worst endpoint reads 11.2 ps on the views and 13.3 ps flat). The cause is
  the lumped load of the arc's measurement (section 2.4). Flat timing
  passes on every such endpoint.
- Tile insertion, cluster latency, port registers at SS and tile budgets
  as in section 7, each listed in ``signoff/pending``.
