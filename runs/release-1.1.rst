=====================================
release-1.1: make signoff from clean
=====================================

1. Run
======

``make signoff NUM_CORES=11 JOBS=4 CLUSTER_JOBS=12`` ran in a fresh clone
of commit 3e1ab9e with an empty ``build/`` and an empty home folder, on a
machine of 15 cores and 47 GB, from 08:38 UTC. The target runs four
phases, with the steps of each side by side (``make -k -j 3``), and every
phase runs whatever an earlier one gave:

=====  ==============================================  ===========  ========
Phase  Steps                                           Start (UTC)  Took
=====  ==============================================  ===========  ========
1      ``model``, ``function``, ``tile-final``         08:38        93 min
2      ``signoff-tile-run``, ``cluster-final-run``     10:11        188 min
3      ``signoff-cluster-run``, ``views``,             13:19        106 min
       ``views-cases``, the own checks and their
       bad inputs
4      ``targets``                                     15:05        1 min
=====  ==============================================  ===========  ========

The clone was fast-forwarded twice while phase 1 ran, each time before the
changed files were first read, and the run's databases are those of the
last commit:

- 09:48, to commit aca8540, during the tile's ECO stage: the tile views'
  sessions write the insertion at the fast corner too. The views step ran
  from 10:08 with it; its Liberty and LEF are the same as before the
  change (the fast view, written again from tile-route-8's database with
  it, equals that run's byte for byte).
- 09:56, to commit 5b78809: the cluster tree's wire detour at the spine's
  root (runs/cluster-cts-6.rst). The cluster flow started at 10:11.

Beside phase 3, ``signoff run signoff/vmc_cluster.toml --only placement``
read the cluster's final database into a folder of its own, to see whether
the hold buffers that the tree saved had moved its cell area past the
record's 2% (6,850.7 um2 against 6,966.7 um2 recorded, 1.7%). It wrote
nothing that the run reads.

2. Function
===========

``make function`` runs ``signoff run --only lock,design,bench,coverage,mutants``
on each level's RTL. Both passed every item, with the figures of
release-1.0:

==================================  ========================  ========================
Figure                              vmc_tile                  vmc_cluster
==================================  ========================  ========================
Bench runs                          12, all BENCH PASS        11, all BENCH PASS
Line coverage                       100% (490 of 490)         100% (701 of 701)
Branch coverage                     100% (244 of 244)         99.4% (357 of 359)
Mutants caught, all                 96.7% (29 of 30)          100% (30 of 30)
Mutants caught, control             100% (20 of 20)           100% (20 of 20)
FFT of 4096 points                  1,590 cycles              1,584 cycles
Read latency, write to read         6 and 1 cycles            6 and 1 cycles
Lane stalls                         0                         0
MBIST                               --                        5,151 cycles, 256 SRAMs,
                                                              none failing
==================================  ========================  ========================

The tile's survivor is mutant 26 (``'~request_seen' inverted``, in the
logic of ``u_station.armed``), as in earlier runs. The cluster's two
uncovered branches are the tile counters' saturation, which only the tile
bench reaches (``vmc_tile_regs.sv`` lines 180 and 181).

3. Tile
=======

3.1 Flow
--------

The tile flow (``make -C flow/tile all`` on 11 threads) repeated
tile-route-8 (8 threads, from release-1.0's placement) figure for figure:
the same tree (mean register arrival 254.1 ps at SS and 189.5 ps at FF by
the flow's estimate, port registers within 28.3 ps of it), the same router
markers by pass (18,515, 2,393, 1,486, 32, 3, 3, 0, in 36 minutes), the
same ECO stage (setup +49.7 ps and hold -7.4 ps extracted, 157 cells
added, 1,387 nets routed again) and the same final report (setup +48.6
ps, hold +9.6 ps). The views' insertion is 251.1 ps at SS and 192.7 ps at
FF.

3.2 Sign-off
------------

Phase 2's run::

  SIGNOFF PASS vmc_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

===========  ==============================  ==============================
Check        tile-route-8                    release-1.1
===========  ==============================  ==============================
slack        setup +50.0 ps at SS, hold      setup +50.05 ps at SS
             +9.6 ps at FF                   (``lane_rsp_ready`` into the
                                             head gate), hold +9.6 ps at
                                             FF
clocks       slew 42.3 ps at TT; port skew   slew 42.3 ps at TT; port skew
             23.3 ps at SS                   23.3 ps at SS, 20.5 at TT,
                                             21.2 at FF; none of 1,953
                                             over 45.2 ps
ir           VDD 0.633%, VSS 0.443%          VDD 0.633%, VSS 0.443%
electrical   worst slew 0.297 ns             worst slew 0.297 ns at FF
power        194.4 mW                        194.4 mW at TT, workload
record       --                              every figure within 2% of
                                             runs/signoff.csv
===========  ==============================  ==============================

Every other check passes as well, drc on 69 of the 342 windows that
sign-off drew.

4. Cluster
==========

4.1 Flow
--------

The cluster flow (``make -C flow/cluster views all`` on 11 threads) read
the tile's views of phase 1 and took the tree with the spine root's wire
detour; its tree and global route repeated cluster-cts-6's version (c) to
the digit.

===============================  ====================================
Figure                           release-1.1
===============================  ====================================
Spine root's detour              98.4 um; 74.9 ps at SS, 60.4 ps at FF
                                 (flow estimate)
Spine mean, SS / FF              560.7 / 411.9 ps (flow estimate)
Tile registers against the       +0.4 / +12.5 ps (flow estimate)
spine, SS / FF
Hold buffers after the tree      3,437 (3.78% of the spine's cells)
Setup WNS, global route          +11.3 ps (209 endpoints repaired)
Hold WNS, global route           +9.5 ps (379 endpoints, 244 buffers)
Global route overflow            0
Global route step                7.3 min
Router markers by pass           12,451, 1,415, 770, 29, 2, 2, 0
Detailed routing time            65 min, 11 threads
Routed wire length               732,214 um
ECO stage, extracted             setup +30.8 ps, hold -12.2 ps with 6 ps
                                 more hold uncertainty on the 4,176
                                 registers that capture tile outputs
ECO stage, repair                2,668 hold buffers (2,703 endpoints)
                                 and 26 design-rule buffers; estimated
                                 after it setup +11.6 ps, hold +1.4 ps;
                                 no endpoint left for the mend
ECO stage, router                every signal net routed again on its
                                 global route (53,620 nets): markers
                                 12,592, 1,561, 888, 45, 14, 10, 10, 0,
                                 in 66 minutes; wire length 732,419 um
Final step                       fill, extraction, report (10.5 min)
                                 and the tiles' GDS merged
===============================  ====================================

Read on the routed database before the ECO stage with its extraction, the
spine's mean is 533.9 ps at SS and 379.4 ps at FF and the tile registers
stand 7.6 ps after it at SS and 25.1 ps after it at FF: the routed clock
wires are faster than the tree step's estimate, the spine's more than the
tiles' branch (runs/cluster-cts-6.rst, section 6). That is where the ECO
stage's 2,668 hold buffers come from, 2,234 of them in the lane strips.
The layout picture is runs/vmc_cluster_routed.png.

4.2 Sign-off
------------

Phase 3's run read the tile's run of phase 2::

  SIGNOFF OPEN vmc_cluster (not signed off): 29 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults

==============  ===============================  ===============================
Check           cluster-route-9                  release-1.1
==============  ===============================  ===============================
slack           setup +10.3 ps at SS             setup +10.2 ps at SS
                (``egr_tready``); hold +1.4 ps   (``ing_tvalid`` into
                at FF (``lane_rsp_ready[6]``)    ``ingress.head_beat[20]``);
                                                 hold +3.1 ps at FF
                                                 (``lane_rsp_ready[4]`` into
                                                 ``gen_tile[4]``)
clocks          slew 42.4 ps at TT, port skew    slew 43.0 ps at TT, port skew
                12.3 ps                          10.2 ps at SS, none of 534
                                                 port registers over
electrical      passes                           passes, worst slew 0.226 ns
ir              VDD 0.691%, VSS 0.650%           VDD 0.691%, VSS 0.634%
lvs             wells: 9,624 n-wells read        wells: 9,624 n-wells read
                without a tap (tool row)         without a tap (tool row);
                                                 opens, shorts, ports and
                                                 devices pass
levels          the tile's run PASS              the tile's run PASS (phase 2)
power           1,566 mW                         1,565 mW at TT, workload
record          passes                           passes: cell area 6,850.7
                                                 um2 against 6,966.7, wire
                                                 length 732,419 um against
                                                 732,815
==============  ===============================  ===============================

Every other check passes: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
power, ir, drc (647 of the 3,234 windows that sign-off drew), corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions, levels, goals and
record. The lvs check's wells item names places inside the tiles, whose
taps it does not look into, while the tile's own run passes wells on the
same GDS; ``make wells`` stands in (section 5).


5. Own checks
=============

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
                           delay (261.2 ps at SS against 200 ps);
                           cluster: every target passes but the clock
                           latency (latest register 589.0 ps against
                           450 ps, spine 559.0 ps); the IR sum passes
                           (1.32% of 3%); the spine's hold buffers 6.75%
                           (6,345), the cluster's with its tiles 4.63%
``flat-timing``            hold passes in every mode at both corners; setup
                           misses by 13.6 ps at SS in func and mbist; shift
                           passes
``port-arrivals``          SS fails: 10 of 13,670 registers outside 45 ps
                           of the mean (545.3 ps), worst 50.8 ps early;
                           FF passes (worst 38.7 ps early)
``tile-budgets``           func fails at both corners: 5,476 of 10,915 pin
                           budgets exceeded at SS and 7,578 of 11,367 at FF,
                           all on inputs; mbist gives the same counts at both corners
``own-checks-cases``       every bad input caught: ``targets_tile``,
                           ``targets_cluster``, ``targets_cluster_wide``,
                           ``wells_no_taps``, ``eco_guides``,
                           ``flat_unlinked``, ``flat_unannotated``,
                           ``flat_violation``, ``arrivals_window``,
                           ``budgets_tight``
=========================  ==================================================

Phase 4 ended at 15:06, and the make ended with status 1, since phase 3's
own checks (flat timing, port arrivals, tile budgets) and phase 4's targets
failed as listed. The targets were also run by hand once phase 3's
sign-off reports stood, into a folder of their own, to have their figures
sooner; phase 4 ran them itself and gave the same lines.

Flat timing with both final netlists and their extracted parasitics, the
worst slack of each kind (ps):

=====  ======  ==================  ==================  ==================
Mode   Corner  Tile to spine       Spine to tile       Worst of all
               setup / hold        setup / hold        setup / hold
=====  ======  ==================  ==================  ==================
func   SS      +187.9 / +22.6      +190.4 / +146.4     -13.6 / +22.6
func   FF      +425.5 / +5.5       +482.2 / +28.6      +150.6 / +4.9
mbist  SS      +187.9 / +22.6      +190.4 / +146.4     -13.6 / +22.6
mbist  FF      +425.5 / +5.5       +482.2 / +28.6      +150.6 / +4.9
shift  SS      +4283.7 / +130.4    +4226.2 / +180.1    +1410.6 / +33.9
shift  FF      +4521.3 / +66.7     +4578.0 / +37.4     +1731.4 / +5.1
=====  ======  ==================  ==================  ==================

The flat setup miss runs from ``lane_rsp_ready[2]``, with the cluster's
360 ps input budget counted from the budget reference register (a tile
register at 585.7 ps, late), through two lane-strip hold buffers of the
ECO stage (``hold19655`` and ``hold16282``, 58.7 ps), the tile's input
buffer and logic, to the enable of the lane port's head gate
``u_gate_part16`` of ``gen_tile[2]``, whose clock pin the early clock
reaches at 474.4 ps::

  360.0  945.7 ^ input external delay
   25.8  972.8 ^ hold19655/Y (BUFx2_ASAP7_75t_R)
   32.9 1005.6 ^ hold16282/Y (BUFx2_ASAP7_75t_R)
   44.8 1050.5 ^ gen_tile[2].u_tile/input233/Y (BUFx2_ASAP7_75t_L)
   ...
  -75.2 1276.4   library setup time
        -13.6   slack (VIOLATED)

In cluster-route-9 the same path carried one hold buffer (-5.9 ps). The
hold buffers are the ECO stage's, whose extraction finds the tiles'
registers 25.1 ps after the spine at FF (section 4.1). The flat hold misses
of cluster-route-9 are gone (+4.9 ps at FF, was -0.2 ps).

6. Views
========

``make views`` wrote both levels' views from their final databases, and
read the cluster's back once in OpenROAD::

  PASS link: 43450 instances, 8 of vmc_tile, every one with a Liberty cell
  PASS parasitics: every loaded net annotated, 686 outputs without a net and 24 nets without a load left out
  PASS constraints func: 28699 commands read, every object found
  PASS constraints shift: 28696 commands read, every object found
  PASS constraints mbist: 28699 commands read, every object found
  PASS vmc_cluster.lef against the netlist: 9562 signal pins, every one a pin of the other side
  PASS vmc_cluster.lef: VDD pin, 127 shapes on M9
  PASS vmc_cluster.lef: VSS pin, 128 shapes on M9

and each level's Liberty at SS, TT and FF against its LEF or netlist
(1,551 tile pins, 9,562 cluster pins, every one on the other side). Each
level's GDS, LEF, netlist and its copy with physical cells, Liberty and
SPEF at SS, TT and FF and SDC of func, shift and mbist stand in
``build/views/tile`` and ``build/views/cluster`` (26 files, none empty).
``make views-cases`` caught its bad inputs: an empty and a missing view
(``views_check``), a renamed port in a Liberty view (``views_faults``) and
an unknown cell in the netlist (``views_unlinked``).

7. Not checked, or open
=======================

The release is not signed off. What stays open or unchecked:

- Cluster ``lvs``: the ``tool:`` row on wells stays; ``make wells`` stands
  in and passes on this run's GDS.
- Own checks: flat setup -13.6 ps at SS (section 5), 10 port registers
  outside the window at SS, the tile budgets exceeded on inputs, the tile
  insertion (261.2 ps against 200 ps) and the clock latency (589.0 ps
  against 450 ps). Each has its row in ``signoff/pending``.
- The wire detour of the spine's root halves the tree's and global
  route's hold buffers by the estimate, but the routed clock is faster
  than the estimate, more so on the spine, and the ECO stage's hold repair
  on the extraction puts 2,668 buffers back, most on lane inputs; the flat
  setup miss grew from -5.9 to -13.6 ps with them. A balance on the
  extracted database is not written.
- DRC ran on the windows that sign-off drew: 69 of the tile's 342 and 647
  of the cluster's 3,234.
- ``signoff run --release`` was not run, since the cluster is OPEN.
- The run took 6 hours 28 minutes from an empty ``build/`` (08:38 to 15:06).
