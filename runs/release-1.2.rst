=====================================
release-1.2: make signoff from clean
=====================================

1. Run
======

``make signoff NUM_CORES=11 JOBS=4 CLUSTER_JOBS=12 SIGNOFF_STEPS=5`` ran in
a fresh clone of commit 3af2242 with an empty ``build/`` and an empty home
folder, on a machine of 15 cores and 47 GB, from 20:39 UTC. The clone was
not changed while it ran. It is the first run of the tile views with the
tile's derate in their arcs and of the tile's branch hold from placement
on; cluster-route-12 had taken them in the cluster's ECO stage alone. The
phases ran as follows, with up to five steps side by side:

=====  ==============================================  ===========  ========
Phase  Steps                                           Start (UTC)  Took
=====  ==============================================  ===========  ========
1      ``model``, ``function``, ``tile-final``         20:39        74 min
2      ``signoff-tile-run``, ``cluster-final-run``     21:53        149 min
3      ``signoff-cluster-run``, ``views``,             00:22        73 min
       ``views-cases``, the own checks and their
       bad inputs
4      ``targets``                                     01:35        1 min
=====  ==============================================  ===========  ========

2. Function
===========

``make function`` passed every item on both levels, with the figures of
release-1.1: 12 tile and 11 cluster bench runs, all BENCH PASS; line
coverage 100% at both levels, branch coverage 100% (tile) and 99.4%
(cluster, the tile counters' saturation); mutants 96.7% and 100% (tile,
survivor 26 as before) and 100% and 100% (cluster); FFT of 4096 points in
1,590 cycles (tile) and 1,584 (cluster), read latency 6, write to read 1,
no lane stall; MBIST 5,151 cycles on 256 SRAMs, none failing.

3. Tile
=======

3.1 Flow
--------

The tile flow (``make -C flow/tile all`` on 11 threads) repeated release-1.1
up to detailed routing: the same tree (mean register arrival 254.1 ps at SS
and 189.5 ps at FF by the flow's estimate) and the same router markers by
pass (18,515, 2,393, 1,486, 32, 3, 3, 0, in 24 minutes). The ECO stage then
ran with the branch hold in one round, where tile-route-12 had taken it in
a second round after release-1.1's:

::

  [INFO FLW-0940] Extracted, before repair: setup WNS 49.7 ps, TNS 0.0 ps, hold WNS -7.4 ps
  [INFO FLW-1012] branch hold: 19 endpoints behind lane_rsp_ready under 60.0 ps of hold slack, setup kept above 49.7 ps
  [INFO FLW-1012] branch hold: 1 endpoints behind lane_rd_valid under 60.0 ps of hold slack, setup kept above 97.5 ps
  [INFO RSZ-0032] Inserted 143 hold buffers.
  [INFO FLW-0940] Mended, new nets estimated: setup WNS 52.2 ps, TNS 0.0 ps, hold WNS 10.0 ps
  [INFO FLW-0941] 211 cells added, 1551 nets to route again

The router took the markers from 6,181 to none in four passes (291, 146, 7,
0), and the final report read setup +47.5 ps and hold +9.9 ps. The views
give an insertion of 251.1 ps at SS and 192.7 ps at FF, as before, and the
LEF equals release-1.1's byte for byte.

3.2 Sign-off
------------

Phase 2's run::

  SIGNOFF PASS vmc_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The following table gives the figures that moved.

===========  ==============================  ==============================
Check        release-1.1                     release-1.2
===========  ==============================  ==============================
slack        setup +50.05 ps at SS, hold     setup +50.8 ps at SS
             +9.6 ps at FF                   (``lane_rsp_ready`` into the
                                             head gate), hold +8.5 ps at FF
                                             (``bist_data[9]``)
clocks       slew 42.3 ps at TT; port skew   slew 42.4 ps at TT; port skew
             23.3 ps at SS                   23.3 ps at SS, 20.5 at TT,
                                             21.2 at FF; none of 1,953
                                             over 45.2 ps
ir           VDD 0.633%, VSS 0.443%          VDD 0.634%, VSS 0.443%
electrical   worst slew 0.297 ns             worst slew 0.258 ns at SS
power        194.4 mW                        194.4 mW at TT, workload
record       --                              every figure within its
                                             tolerance of runs/signoff.csv
===========  ==============================  ==============================

Every other check passes as well, drc on 69 of the 342 windows that
sign-off drew.

4. Cluster
==========

4.1 Flow
--------

The cluster flow (``make -C flow/cluster views all`` on 11 threads) read
the tile's views of phase 1. Its tree took the spine root's wire detour as
in release-1.1, and every repair from the tree on saw the tile's derate in
the views' hold arcs, so the hold buffers moved from the ECO stage to the
tree step.

===============================  ==================  ==================
Figure                           release-1.1         release-1.2
===============================  ==================  ==================
Spine root's detour              98.4 um, 74.9 ps    97.5 um, 74.3 ps
                                 at SS               at SS
Spine mean, SS / FF (estimate)   560.7 / 411.9 ps    560.6 / 411.6 ps
Tile registers against the       +12.0 to +14.0 ps   +12.1 to +14.1 ps
spine at FF (estimate)
Hold buffers after the tree      3,437 (3.78%)       8,417 (8.77%)
Setup / hold WNS, global route   +11.3 / +9.5 ps     +10.1 / +10.0 ps
Hold buffers at global route     244                 285
Global route overflow            0                   0
Router markers by pass           12,451, 1,415,      12,531, 1,389,
                                 770, 29, 2, 2, 0    941, 56, 3, 3, 0
Detailed routing time            65 min              62 min
ECO stage, extracted             setup +30.8 ps,     setup +25.2 ps,
                                 hold -12.2 ps       hold -0.8 ps
ECO stage, hold buffers          2,668               1,081
ECO stage, router                12,592 to 0 in      13,080 to 0 in
                                 8 passes, 66 min    7 passes, 49 min
Routed wire length               732,419 um          724,350 um
===============================  ==================  ==================

With the derate in the views from placement on, the routed database
before the ECO stage misses hold by only 0.8 ps, where release-1.1's
missed by 12.2 ps on the old views and cluster-route-12's by 13.9 ps on the
new ones. The ECO stage's estimate after its repair was setup +25.2 ps and
hold +3.4 ps, with no endpoint left for the mend. The layout picture is
runs/vmc_cluster_routed.png.

4.2 Sign-off
------------

Phase 3's run read the tile's run of phase 2::

  SIGNOFF OPEN vmc_cluster (not signed off): 29 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults

The following table compares it with release-1.1 and with cluster-route-12,
which had the new views in its ECO stage alone.

==============  ======================  ======================  ======================
Check           release-1.1             cluster-route-12        release-1.2
==============  ======================  ======================  ======================
slack           setup +10.2 ps at SS,   setup +10.1 ps at SS    setup +24.6 ps at SS
                hold +3.1 ps at FF      (``lane_rd_valid[4]``), (``ing_tdata[61]`` into
                                        hold +1.2 ps at FF      ``ingress.head_beat``),
                                        (``lane_rsp_ready[0]``) hold +3.1 ps at FF
                                                                (``lane_rsp_ready[6]``)
clocks          slew 43.0 ps at TT,     --                      slew 51.5 ps at TT,
                port skew 10.2 ps       --                      port skew 14.0 ps at
                                                                SS, none of 534 port
                                                                registers over
electrical      worst slew 0.226 ns     passes                  worst slew 0.243 ns
ir              VDD 0.691%,             --                      VDD 0.556%,
                VSS 0.634%                                      VSS 0.713%
lvs             wells: 9,624 n-wells    the same                the same (tool row);
                read without a tap                              opens, shorts, ports
                (tool row)                                      and devices pass
levels          the tile's run PASS     the tile's run PASS     the tile's run PASS
                                                                (phase 2)
power           1,565 mW                --                      1,566 mW at TT
record          passes                  recorded                passes: cell area
                                                                7,103.1 um2 against
                                                                7,202.8, wire length
                                                                724,610 um against
                                                                732,740
==============  ======================  ======================  ======================

Every other check passes: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
power, ir, drc (647 of the 3,234 windows that sign-off drew), corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions, levels, goals and
record. The lvs check's wells item names places inside the tiles, whose
taps it does not look into, while the tile's own run passes wells on the
same GDS. It was tried again on this run, with signoff 1.6d, and gives the
same 9,624 places. ``make wells`` stands in (section 5).

5. Own checks
=============

The following table gives the result of each check that ``signoff`` does
not make.

=========================  ==================================================
Check                      Result
=========================  ==================================================
``four-state``             passes at both levels (29 and 82 outputs and
                           registers known after reset); both bad inputs
                           caught
``scan-shift``             passes: the tile's 32 chains and the cluster's
                           280 (98 to 324 flops) read back after 972 shift
                           cycles; both changed netlists caught
``wells``                  passes: 1,453 of 1,453 tile wells reach a tile
                           tap, 3,488 of 3,488 cluster wells a cluster tap;
                           the tile without its taps is caught (0 of 1,477)
``targets``                tile: every target passes but the insertion
                           delay (261.2 ps at SS against 200 ps); cluster:
                           every target passes but the clock latency
                           (latest register 589.0 ps against 450 ps, spine
                           557.4 ps) and the spine's hold buffers (9,774,
                           712.5 of 7,103.1 um2, 10.03% against under 10%);
                           the cluster with its tiles has 5.00%, the IR
                           sum 1.35% of 3%
``flat-timing``            passes in every mode at both corners
``port-arrivals``          SS fails: 14 of 13,670 registers outside 45 ps
                           of the mean (543.1 ps), worst 50.3 ps early;
                           FF passes (worst 38.6 ps early)
``tile-budgets``           fails at both corners: in func 5,155 of 10,942
                           pin budgets exceeded at SS and 5,200 of 11,210
                           at FF, all on inputs; mbist gives the same counts
``own-checks-cases``       every bad input caught: ``targets_tile``,
                           ``targets_cluster``, ``targets_cluster_wide``,
                           ``wells_no_taps``, ``eco_guides``,
                           ``flat_unlinked``, ``flat_unannotated``,
                           ``flat_violation``, ``arrivals_window``,
                           ``budgets_tight``
=========================  ==================================================

Phase 4 ended at 01:35, and the make ended with status 1, since phase 3's
port arrivals and tile budgets and phase 4's targets failed as listed.

Flat timing with both final netlists and their extracted parasitics gives
the following worst slack of each kind (ps).

=====  ======  ==================  ==================  ==================
Mode   Corner  Tile to spine       Spine to tile       Worst of all
               setup / hold        setup / hold        setup / hold
=====  ======  ==================  ==================  ==================
func   SS      +184.3 / +17.3      +157.1 / +158.0     +21.6 / +17.3
func   FF      +420.1 / +2.7       +459.4 / +37.0      +157.1 / +2.7
mbist  SS      +184.3 / +17.3      +157.1 / +158.0     +21.6 / +17.3
mbist  FF      +420.1 / +2.7       +459.4 / +37.0      +157.1 / +2.7
shift  SS      +4280.1 / +118.0    +4227.8 / +165.5    +1394.5 / +35.4
shift  FF      +4515.9 / +55.4     +4555.2 / +37.0     +1722.7 / +10.1
=====  ======  ==================  ==================  ==================

The lane inputs no longer bind flat setup (release-1.1: -13.6 ps on
``lane_rsp_ready[2]``, cluster-route-12: -2.1 ps on ``lane_rd_valid[4]``).
The worst setup path is now the ingress head register ``ing_tdata[61]``
(+21.6 ps flat, +24.6 ps at sign-off). OpenSTA on the cluster's views and
SPEF puts the tile ``clk`` pins at 277.6 to 296.2 ps at SS (mean 287.4 ps)
and the spine's mean at 540.4 ps. With the views' insertion added to the
pins' mean, the tiles' registers stand 1.9 ps before the spine at SS and
10.5 ps after it at FF (release-1.1: 7.6 and 25.1 ps after it, read on the
database before its ECO stage).

The port registers outside the window are lane-port head gates of tiles 0,
1, 4 and 5, whose ``clk`` pins are reached 277.6 to 282.7 ps at SS against
292.8 to 296.2 ps for tiles 2, 3, 6 and 7. In cluster-route-12 the early
pair was tiles 2 and 6 (runs/cluster-route-13.rst): the tree step balances
the four tile columns within 2.2 ps by its estimate, and the routed clock
spreads them by 11 to 19 ps, in a different order from run to run.

6. Views
========

``make views`` wrote both levels' views from their final databases and
read the cluster's back once in OpenROAD::

  PASS link: 46871 instances, 8 of vmc_tile, every one with a Liberty cell
  PASS parasitics: every loaded net annotated, 689 outputs without a net and 24 nets without a load left out
  PASS constraints func: 28699 commands read, every object found
  PASS constraints shift: 28696 commands read, every object found
  PASS constraints mbist: 28699 commands read, every object found

Each level's Liberty at SS, TT and FF matches its LEF or netlist (1,551
tile pins, 9,562 cluster pins), and the 26 view files stand in
``build/views/tile`` and ``build/views/cluster``, none empty. ``make
views-cases`` caught its bad inputs (``views_check``, ``views_faults``,
``views_unlinked``).

7. Not checked, or open
=======================

The release is not signed off. What stays open or unchecked:

- Cluster ``lvs``: the ``tool:`` row on wells stays; ``make wells`` stands
  in and passes on this run's GDS.
- Own checks: 14 port registers outside the window at SS, the tile budgets
  exceeded on inputs, the tile insertion (261.2 ps against 200 ps), the
  clock latency (589.0 ps against 450 ps) and the spine's hold buffers
  (10.03% against under 10%). Each has its row in ``signoff/pending``.
- The tree step now carries most of the hold buffers, since it sees the
  derated hold arcs of the views (8,417 of the 9,774 in the spine). No balance
  of the tile columns on the extracted database is written (section 5).
- DRC ran on the windows that sign-off drew: 69 of the tile's 342 and 647
  of the cluster's 3,234.
- runs/signoff.csv was not written again from this run. Its cluster rows
  hold cluster-route-12's figures, and this run's record check passes
  against them (cell area 7,103.1 um2 against 7,202.8 um2, within 2%).
- With five steps side by side in phase 3, the four sessions of
  ``tile-budgets`` (5.2 GB each) beside the cluster's sign-off (up to
  14.3 GB) and its DRC left 2.5 GB of the 47 GB free at 00:55. One of the
  four sessions was held (SIGSTOP) for about seven minutes from 00:45 and
  then let go on. Its counts equal those of its twin in the other mode.
- ``signoff run --release`` was not run, since the cluster is OPEN.
- The run took 4 hours 56 minutes from an empty ``build/`` (20:39 to
  01:35).
