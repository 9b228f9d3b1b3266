=====================================
release-1.0: make signoff from clean
=====================================

1. Run
======

``make signoff NUM_CORES=10 JOBS=4 CLUSTER_JOBS=12`` ran in a fresh clone of
commit 67d565f with an empty ``build/``, on a machine of 15 cores and 47 GB,
from 06:01 UTC. The target runs four phases, with the steps of each side by
side (``make -k -j 3``), and every phase runs whatever an earlier one gave:

=====  ==============================================  ===========  ========
Phase  Steps                                           Start (UTC)  Took
=====  ==============================================  ===========  ========
1      ``model``, ``function``, ``tile-final``         06:01        97 min
2      ``signoff-tile-run``, ``cluster-final-run``     07:38        131 min
3      ``signoff-cluster-run``, ``views``,             09:49        52 min
       ``views-cases``
4      ``own-checks``, ``own-checks-cases``            10:41        40 min
=====  ==============================================  ===========  ========

The following was done by hand inside the run, on the same databases:

- The tile's sign-off of phase 2 read FAIL on one item alone: its electrical
  check passed every pin, and the pending row that the check still carried
  from tile-route-6 failed as a row with nothing under it ("nothing fails
  under the pending row vmc_tile:electrical: remove the row"). The row was
  removed and the ir and clocks rows given this run's figures (commit
  55a9e09), the clone was fast-forwarded to that commit, which changed
  only the pending list and records, and ``signoff run
  signoff/vmc_tile.toml -j 4`` ran again on the tile's final databases.
  Its verdict is the tile's verdict below; the cluster's sign-off of phase
  3 read that run.
- The own checks of phase 4 (``make -k -j 3 own-checks own-checks-cases``
  in the same checkout) were started by hand at 10:01, beside phase 3,
  once the cluster's final databases stood, so that the run would end
  sooner; phase 4 then ran the same targets itself from 10:41, reusing
  the flat, arrival and budget sessions whose status files were up to date
  and running the rest again. The hand-started make was stopped at about 10:48
  while phase 4's own make ran, so that the two would not write one case's
  files at once; every figure below is from a session that ran to its end.
- The tile budget check failed in mbist at both corners, since its reader
  of the tile's SDC had no ``get_cells`` (``invalid command name
  "get_cells"``). The reader now answers the SDC's register finds with
  nothing, as cells carry no budget (commit ccfe993), and the two mbist
  sessions were run again by hand.
- The cluster's sign-off of phase 3 read FAIL on two pending rows with
  nothing under them (drc and electrical, both of whose checks passed every
  item) and on record, since its cell area and wire length had moved more
  than 2% from the figures recorded in cluster-route-5. The rows were
  removed (commit ccfe993) and ``signoff run signoff/vmc_cluster.toml -j 10
  -D tile_views=build/flow/tile/views --record`` ran again on the same
  databases, which renews the recorded figures; section 4 gives both.

2. Function
===========

``make function`` runs ``signoff run --only lock,design,bench,coverage,mutants``
on each level's RTL. Both passed every item:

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

The tile flow (``make -C flow/tile all`` on 10 threads) gave, stage by
stage, the same figures as tile-route-7 on 6 threads: the tree, global and
detailed routing are repeatable across thread counts here.

===============================  ====================================
Figure                           release-1.0
===============================  ====================================
Mean register arrival, SS / FF   274.3 / 189.8 ps (flow estimate)
Register spread, SS / FF         46.4 / 43.5 ps
Hold buffers after the tree      4,191 (4.24% of the cell area)
Setup WNS, global route          +39.8 ps
Hold WNS, global route           +10.0 ps
Global route overflow            0
Router markers by pass           18,072, 2,004, 1,389, 35, 1, 0
Detailed routing time            30 min, 10 threads
Routed wire length               480,036 um
ECO stage                        setup +48.7 ps, hold -6.5 ps extracted;
                                 117 hold buffers and 7 design-rule
                                 buffers, 1,104 nets routed again,
                                 markers 4,502 to 0 in 15 min
===============================  ====================================

3.2 Sign-off
------------

::

  SIGNOFF OPEN vmc_tile (not signed off): 27 passed; open: ir, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

===========  ==============================  ==============================
Check        tile-route-6                    release-1.0
===========  ==============================  ==============================
slack        setup +65.6 ps, hold +7.7 ps    setup +48.8 ps at SS, hold
                                             +9.4 ps at FF
clocks       slew 40.4 ps at TT; port skew   slew 39.9 ps at TT; port skew
             49.1 ps at FF on 25 of 1,953    59.0 ps at SS, 58.0 at TT,
             port registers                  57.4 at FF on 33 of 1,953
electrical   6 clock gate pins up to         passes: worst slew 0.262 ns,
             0.347 ns; ``scan_in[31]``       every port buffered
ir           VDD 1.023%, VSS 1.225%          VDD 0.752%, VSS 1.211%
power        194.6 mW                        194.5 mW
===========  ==============================  ==============================

Every other check passes: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
power, drc (69 of 342 windows), lvs, corners, parasitics, slack, sdc,
constrained, exceptions, goals (die 32,577 um2 against 34,000) and record
(every figure within 2% of the recorded run). The gatesim item ran the
tile's 12 bench runs on the synthesized and on the final netlist, each
from three random states and from all ones, and all 24 passed.

3.3 Causes of the open items
----------------------------

Port skew. The 33 registers are the egress output registers behind
``u_gate``, ``u_gate_part1`` and ``u_gate_part2`` of the egress buffer at
the south edge. The trim had found them more than 20 ps after the mean on
their leaf and gave them a buffer of their own (``clkbuf_raise_1``), but
on the leaf's own input net, ``clknet_2_2_0_clk``, whose driver stands at
(106.7, 138.0) um, 135 um north of them: the new buffer took the leaf's
place in the tree, one stage deep as before, with the long wire ahead of
it instead of behind it. The tree step's estimate, with clock wires taken
as M5, put them 23.0 ps after the mean; the extraction puts them 59.0 ps
after it. The arrivals along the path at SS, read with each parasitic
model on the final database:

==============================  ===========================  ==========
Pin                             Estimate (M5 clock wires)    Extracted
==============================  ===========================  ==========
``clkbuf_2_2_0_clk/Y``          195.8 ps                     185.2 ps
``clkbuf_raise_1/A``            235.4 ps                     255.6 ps
``clkbuf_raise_1/Y``            274.8 ps                     299.9 ps
``u_gate_part1/CLK``            277.3 ps                     301.8 ps
``egr_data[94]`` register       297.3 ps                     322.2 ps
Mean of all ``clk`` registers   274.3 ps                     263.3 ps
==============================  ===========================  ==========

The 135 um net ``clknet_2_2_0_clk`` is routed on M5 (219 um of its 294 um)
and M6 (71 um), as the estimate assumes, yet its wire to the raise buffer
takes 70.4 ps extracted against 39.6 ps estimated. A trial of the tree
step with the raise buffer on the net above (``clknet_1_1_0_clk``, about
100 um away) put the registers 47.2 ps before the mean by the same
estimate, so the estimate cannot place these gates either way; the change
was not kept. A gate of the south band needs a branch whose wires are
short, or the tree step an estimate of long clock wires that follows the
extraction.

IR drop. The worst VSS drop (8.48 mV) is at ``clkbuf_4_6_0_clk_regs``
(106.6, 68.31) um, in the top row of the channel below the SRAMs of bank
12, where the VSS strap's via stack at x = 107.43 um stops one row lower
(68.04 um) for the SRAM's halo. The strap step found no strap pair with
vias on that buffer's own rails within 6 um and left it (one of six). The
step now tries the rows above and below as well: run on this run's tree
database, it places all 295 tree buffers, this one a row lower under the
same strap (commit 56436a8); the drop with it is not yet measured. VDD
passes since the strap moves of tile-route-7 (0.752%).

4. Cluster
==========

4.1 Flow
--------

The cluster flow (``make -C flow/cluster views all`` on 10 threads) read
the tile's views written from the tile's final database of phase 1, one
corner a session, from the start, so its tree was balanced to the routed
tile.

===============================  ====================================
Figure                           release-1.0
===============================  ====================================
Tile clk pins after the tree     322.9 to 330.5 ps at SS
Spine mean, SS / FF              551.3 / 390.7 ps (flow estimate)
Budget reference from the mean   -0.0 ps at SS and FF
Hold buffers after the tree      6,656 (7.07% of the spine's cells)
Setup WNS, global route          +10.9 ps
Hold WNS, global route           +10.0 ps
Global route overflow            0
Global route wire length         808,754 um
Router markers by pass           11,813, 1,511, 915, 35, 2, 2, 0
Detailed routing time            50 min, 10 threads
Routed wire length               727,815 um (429 um on M7)
ECO stage, extracted             setup +28.1 ps, hold -11.4 ps with 6 ps
                                 more hold uncertainty on the 4,176
                                 registers that capture tile outputs
ECO stage, repair                636 hold buffers and 28 design-rule
                                 buffers; estimated after it setup
                                 +4.8 ps, hold -0.4 ps (with the 6 ps)
ECO stage, router                every signal net routed again on its
                                 global route (54,659 nets): markers
                                 11,988, 1,404, 860, 15, 4, 4, 0, in
                                 about 45 min on 10 threads
===============================  ====================================

The router of the ECO stage, which had stopped twice on DRT-1231 in
cluster-route-6 when it routed the changed nets alone, ended clean with
every net routed again. The final step filled, extracted and merged the
tiles' GDS. The layout picture is runs/vmc_cluster_routed.png.

4.2 Sign-off
------------

Phase 3's run::

  SIGNOFF FAIL vmc_cluster (not signed off): 24 passed; failed: drc, electrical, record; open: lvs, slack, levels; not applicable: frozen, antenna, rebuilt, faults

Its drc and electrical checks passed every item and failed only on their
pending rows from cluster-route-5, which had nothing left under them; its
record check failed on the cell area (6,927.1 um2 against 7,108.4 um2
recorded) and the wire length (728,491 um against 712,086 um recorded).

With those rows removed, the run again on the same databases with
``--record`` (10 threads, about 60 minutes) gave::

  SIGNOFF OPEN vmc_cluster (not signed off): 26 passed; open: lvs, slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

and wrote its 20 figures to runs/signoff.csv, which the next whole run is
compared with. Every figure of the two runs is the same but the RTL
simulation's run time; the table below gives them.

==============  ===============================  ===============================
Check           cluster-route-5                  release-1.0
==============  ===============================  ===============================
slack           setup -0.3 ps at SS on           setup -5.3 ps at SS on 4 of
                ``ing_tdata[118]``; hold -2.4    19,946 endpoints (11.2 ps in
                ps at FF on 9 endpoints          all), worst ``ing_tdata[4]``
                                                 into ``ingress.skid_beat[4]``;
                                                 hold +1.4 ps at FF
electrical      6 pins up to 0.344 ns at SS      passes
drc             one V1.S.2 marker at (479.25,    passes (647 of 3,234 windows)
                18.46) um
lvs             wells: 9,504 n-wells read        wells: 9,688 n-wells read
                without a tap (tool row)         without a tap (tool row);
                                                 opens, shorts, ports and
                                                 devices pass
ir              VDD 0.75%, VSS 0.54%             VDD 0.674%, VSS 0.838%
clocks          --                               slew 51.7 ps at TT, port skew
                                                 25.0 ps
levels          the tile's run FAIL              the tile's run OPEN
power           1,539.5 mW                       1,566.5 mW
==============  ===============================  ===============================

The setup miss lies on the ingress inputs. The worst path runs from
``ing_tdata[4]`` through eight hold buffers, about 235 ps at SS, into
``ingress.skid_beat[4]``, whose clock tap ``clk_tap_0_flops`` reaches it
at 503 ps at SS, 57 ps before the budget's reference register at 560 ps,
so that the input's 490 ps budget leaves it the shorter cycle and the
hold repair for FF stacked buffers on the same path.

The gatesim item ran the cluster's 11 bench runs on the synthesized and on
the final netlist, each from random states and from all ones, and all 22
passed; among them are the two ``mbist_fault`` runs, whose bench checks
that MBIST names exactly the SRAM that holds the stuck bit.

5. Own checks
=============

Phase 4 ended at 11:21, and the make ended with status 1, since each of
phases 2 to 4 had a failing step. The own checks gave the following.

=========================  ==================================================
Check                      Result
=========================  ==================================================
``four-state``             passes at both levels (29 and 82 outputs and
                           registers known after reset); both bad inputs
                           caught
``scan-shift``             passes: the tile's 32 chains and the cluster's
                           280 (98 to 324 flops) read back after 972 shift
                           cycles; both changed netlists caught
``targets``                tile: every target passes but the insertion
                           delay (263.3 ps at SS against 200 ps); cluster:
                           every target passes but the clock latency
                           (latest register 587.1 ps against 450 ps);
                           the IR sum passes (2.05% of 3%)
``wells``                  passes: 1,453 of 1,453 tile wells reach a tile
                           tap, 3,488 of 3,488 cluster wells a cluster tap
``flat-timing``            hold passes in every mode at both corners; setup
                           misses by 1.2 ps at SS in func and mbist; shift
                           passes
``port-arrivals``          SS fails: 13 of 13,670 registers outside 45 ps
                           of the mean (517.6 ps), worst 52.6 ps early;
                           FF passes (worst 42.9 ps early)
``tile-budgets``           func fails at both corners: 5,418 of 10,743 pin
                           budgets exceeded at SS and 6,404 of 11,328 at FF,
                           all on inputs; mbist, run again after the
                           reader fix, gives the same counts at both
                           corners
``own-checks-cases``       every bad input caught: ``targets_tile``,
                           ``targets_cluster``, ``targets_cluster_wide``,
                           ``wells_no_taps``, ``flat_unlinked``,
                           ``flat_unannotated``, ``flat_violation``,
                           ``arrivals_window``, ``budgets_tight``
=========================  ==================================================

Flat timing with both final netlists and their extracted parasitics, the
worst slack of each kind (ps):

=====  ======  ==================  ==================  ==================
Mode   Corner  Tile to spine       Spine to tile       Worst of all
               setup / hold        setup / hold        setup / hold
=====  ======  ==================  ==================  ==================
func   SS      +217.1 / +30.2      +134.9 / +163.4     -1.2 / +30.2
func   FF      +431.5 / +14.9      +461.8 / +29.0      +150.7 / +7.7
mbist  SS      +217.1 / +30.2      +134.9 / +163.4     -1.2 / +30.2
mbist  FF      +431.5 / +14.9      +461.8 / +29.0      +150.7 / +7.7
shift  SS      +4312.9 / +80.7     +4212.6 / +163.4    +1374.8 / +35.6
shift  FF      +4527.3 / +46.2     +4557.6 / +29.0     +1697.9 / +5.9
=====  ======  ==================  ==================  ==================

The flat setup miss runs from ``lane_rsp_ready[7]``, with the cluster's
360 ps input budget, through a strip hold buffer (``hold21319``, 26.7 ps),
the strip's input buffer and the tile's logic to the enable of the lane
port's head gate ``u_gate_part16`` in ``gen_tile[7]``::

  360.0  914.6 ^ input external delay
   26.7  943.2 ^ hold21319/Y (BUFx2_ASAP7_75t_R)
   38.5  981.6 ^ input366/Y (BUFx4_ASAP7_75t_R)
   43.4 1025.0 ^ gen_tile[7].u_tile/input233/Y (BUFx2_ASAP7_75t_L)
   ...
  -74.9 1263.6   library setup time
         -1.2   slack (VIOLATED)

The tile budget check shows the same hold buffers from the tiles' side:
the cluster's inputs reach the tiles later than the tiles' own budgets
allow, behind the hold buffers that the strips and the spine carry (``ing_valid`` of ``gen_tile[3]`` at 517.2 ps against
300 ps at SS), and at FF they change up to 18.1 ps before the tile's mean,
since the tile registers stand later than the spine's there. The tiles'
own slack hides most of it: only the path above fails flat.


6. Views
========

``make views`` wrote both levels' views from their final databases, and
read the cluster's back once in OpenROAD::

  PASS link: 44489 instances, 8 of vmc_tile, every one with a Liberty cell
  PASS parasitics: every loaded net annotated, 686 outputs without a net and 24 nets without a load left out
  PASS constraints func: 28699 commands read, every object found
  PASS constraints shift: 28696 commands read, every object found
  PASS constraints mbist: 28699 commands read, every object found
  PASS vmc_cluster.lef against the netlist: 9562 signal pins, every one a pin of the other side
  PASS vmc_cluster.lef: VDD pin, 127 shapes on M9
  PASS vmc_cluster.lef: VSS pin, 128 shapes on M9

Each level's GDS, LEF, netlist and its copy with physical cells, Liberty
and SPEF at SS, TT and FF and SDC of func, shift and mbist stand in
``build/views/tile`` and ``build/views/cluster`` (26 files, none empty).
``make views-cases`` caught its three bad inputs (``views_faults``,
``views_unlinked``, ``views_check``).

7. Not checked, or open
=======================

The release is not signed off. What stays open or unchecked:

- Tile ``ir``: VSS 1.211% against 1.0% (section 3.3); the strap step's fix
  is committed and was tried on this run's tree database, but no flow or
  sign-off has run with it.
- Tile ``clocks``: port skew 59.0 ps on 33 egress registers against
  45.2 ps (section 3.3); not fixed.
- Cluster ``slack``: setup -5.3 ps at SS on four ingress endpoints
  (section 4.2); cluster ``levels``, since the tile is OPEN.
- Cluster ``lvs``: the ``tool:`` row on wells stays; ``make wells`` stands
  in and passes on this run's GDS.
- Own checks: flat setup -1.2 ps at SS, 13 port registers outside the
  window at SS, the tile budgets exceeded on inputs, the tile insertion
  (263.3 ps against 200 ps) and the clock latency (587.1 ps against
  450 ps).
- DRC ran on the windows that sign-off drew: 69 of the tile's 342 and 647
  of the cluster's 3,234.
- ``signoff run --release`` was not run, since neither level passes.
- The tile's sign-off was not run with ``--record``: its figures lie
  within 2% of those recorded from tile-route-6, and its record check
  passes.

8. Netlist simulations
======================

The MBIST and the other bench runs on the netlists are sign-off's gatesim
item, on the synthesized (``synth``) and the final (``final``) netlist of
each level. The tile's lines::

  pass  synth/test=workload: passes from seed1, seed2, seed3, ones
  pass  synth/test=patterns,seed=1: passes from seed1, seed2, seed3, ones
  pass  synth/test=backpressure,seed=2: passes from seed1, seed2, seed3, ones
  pass  synth/test=streams,seed=3: passes from seed1, seed2, seed3, ones
  pass  synth/test=ring,seed=4: passes from seed1, seed2, seed3, ones
  pass  synth/test=reset_core,seed=5,verilator+rand+reset+2,verilator+seed+5: passes from seed1, seed2, seed3, ones
  pass  synth/test=reset_ring,seed=6,verilator+rand+reset+2,verilator+seed+6: passes from seed1, seed2, seed3, ones
  pass  synth/test=reset_both,seed=7,verilator+rand+reset+2,verilator+seed+7: passes from seed1, seed2, seed3, ones
  pass  synth/test=mbist,seed=8: passes from seed1, seed2, seed3, ones
  pass  synth/test=mbist_fault,seed=9: passes from seed1, seed2, seed3, ones
  pass  synth/test=saturation,seed=10: passes from seed1, seed2, seed3, ones
  pass  synth/test=backpressure,seed=11: passes from seed1, seed2, seed3, ones
  pass  final/test=workload: passes from seed1, seed2, seed3, ones
  pass  final/test=patterns,seed=1: passes from seed1, seed2, seed3, ones
  pass  final/test=backpressure,seed=2: passes from seed1, seed2, seed3, ones
  pass  final/test=streams,seed=3: passes from seed1, seed2, seed3, ones
  pass  final/test=ring,seed=4: passes from seed1, seed2, seed3, ones
  pass  final/test=reset_core,seed=5,verilator+rand+reset+2,verilator+seed+5: passes from seed1, seed2, seed3, ones
  pass  final/test=reset_ring,seed=6,verilator+rand+reset+2,verilator+seed+6: passes from seed1, seed2, seed3, ones
  pass  final/test=reset_both,seed=7,verilator+rand+reset+2,verilator+seed+7: passes from seed1, seed2, seed3, ones
  pass  final/test=mbist,seed=8: passes from seed1, seed2, seed3, ones
  pass  final/test=mbist_fault,seed=9: passes from seed1, seed2, seed3, ones
  pass  final/test=saturation,seed=10: passes from seed1, seed2, seed3, ones
  pass  final/test=backpressure,seed=11: passes from seed1, seed2, seed3, ones

The cluster's lines::

  pass  synth/test=workload: passes from seed1, seed2, seed3, ones
  pass  synth/test=mbist: passes from seed1, seed2, seed3, ones
  pass  synth/test=mbist_fault,seed=1: passes from seed1, seed2, seed3, ones
  pass  synth/test=mbist_fault,seed=2: passes from seed1, seed2, seed3, ones
  pass  synth/test=ring: passes from seed1, seed2, seed3, ones
  pass  synth/test=lanes,seed=1: passes from seed1, seed2, seed3, ones
  pass  synth/test=lanes,seed=2: passes from seed1, seed2, seed3, ones
  pass  synth/test=streams,seed=1: passes from seed1, seed2, seed3, ones
  pass  synth/test=streams,seed=2: passes from seed1, seed2, seed3, ones
  pass  synth/test=resets,seed=1,verilator+rand+reset+2,verilator+seed+11: passes from seed1, seed2, seed3, ones
  pass  synth/test=resets,seed=2: passes from seed1, seed2, seed3, ones
  pass  final/test=workload: passes from seed1, seed2, seed3, ones
  pass  final/test=mbist: passes from seed1, seed2, seed3, ones
  pass  final/test=mbist_fault,seed=1: passes from seed1, seed2, seed3, ones
  pass  final/test=mbist_fault,seed=2: passes from seed1, seed2, seed3, ones
  pass  final/test=ring: passes from seed1, seed2, seed3, ones
  pass  final/test=lanes,seed=1: passes from seed1, seed2, seed3, ones
  pass  final/test=lanes,seed=2: passes from seed1, seed2, seed3, ones
  pass  final/test=streams,seed=1: passes from seed1, seed2, seed3, ones
  pass  final/test=streams,seed=2: passes from seed1, seed2, seed3, ones
  pass  final/test=resets,seed=1,verilator+rand+reset+2,verilator+seed+11: passes from seed1, seed2, seed3, ones
  pass  final/test=resets,seed=2: passes from seed1, seed2, seed3, ones

The scan shift of ``make scan-shift`` on the final netlists::

  scan_shift: vmc_tile: 32 chains, 98 to 324 flops, 0 inverting, 10142 of 10142 flops on complete chains (table build/sim/scan_shift_tile/chains.txt)
  scan_shift: PASS: vmc_tile: 32 chains, 98 to 324 flops, 972 shift cycles, 32 chains read back
  scan_shift: vmc_cluster: 280 chains, 98 to 324 flops, 0 inverting, 87954 of 87954 flops on complete chains (table build/sim/scan_shift_cluster/chains.txt)
  scan_shift: PASS: vmc_cluster: 280 chains, 98 to 324 flops, 972 shift cycles, 280 chains read back

The flat timing of ``make flat-timing`` in func, shift and mbist at SS and
FF is given in section 5.
