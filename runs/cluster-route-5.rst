==========================================================
cluster-route-5: tree balanced to the routed tile, new grid
==========================================================

1. Run
======

The run took the frozen RTL (commit a058eca) from synthesis to GDS with
``make -C flow/cluster views all`` on 7 threads, against the views of the
routed tile of tile-route-5 as they stood before its two ECO stages (its
LEF, Liberty and insertion delay, with the supply pins written in pieces).
The flow is that of commit 83684d4, with the hook ahead of global routing
of commit d7fea15 added for the rerun of that step (section 3). Sign-off
read the tile's views after its ECO stages, whose LEF and insertion delay
are the same.

2. Changes
==========

The following table gives each change against cluster-route-3 and the
miss that called for it.

=============================================  ================================================
Change                                         Miss of cluster-route-3
=============================================  ================================================
Tile insertion read from the views             The tree was balanced to 168 ps entered by hand,
(``vmc_tile_insertion.txt``), 205.3 ps         and the routed tile's registers came 120 ps late
                                               (lane outputs -112.3 ps, lane inputs -77.3 ps)
Provisional views estimated with propagated    The estimate took the tile's clock nets as
clocks and clock wires on M5                   signal nets: 115 ps of insertion for 206 ps
M8 and M9 straps of 2.0 um at a 6.0 um pitch,  IR drop 20.1% (VDD) and 18.3% (VSS); M8/M9
1.0 um apart; M7 pairs on each tile's centre   straps 0.4 um apart break M8.S.8 and M9.S.8
line and every 10.8 um, joined to M8
Tile supply pins written in 10.8 um pieces     The analysis drew each tile's current at the
                                               middle of its full-width M6 pins
Each bump feeds the M9 straps under its        One feed point for each bump
16 um pad, at points 2 um apart
Setup margin 10 ps, slew and capacitance       38 pins over 0.32 ns once extracted
margins 20%
Repair buffers in a port strip or channel      (new, below)
join its group before legalization
=============================================  ================================================

The grid was sized with a model of the static analysis: OpenROAD's
``analyze_power_grid`` on the floorplan database, each tile drawing 190 mW
at its supply pins and the spine its Liberty power, fed at the bump points
of the configuration. On the grid of cluster-route-3 it read 20.4% and
18.6%, against sign-off's 20.1% and 18.3%. With the new mesh and feed
points it read 3.1% on both nets, and about 0.7% with the tile's pins in
pieces. The model is not part of the project, and sign-off's own figure is
the one that counts (section 5).

3. Stops and reruns
===================

The run was started four times before it reached detailed routing, each
time from the stage that changed.

- The first provisional views put the tile's insertion at 115.2 ps. The
  estimate in the view writer ran before the clocks were propagated, so it
  took the clock nets as signal nets. Written as the tile's tree step
  estimates them, the views give 205.9 ps, against 205.3 ps from the routed
  tile.
- With the right insertion, hold repair after the tree inserted 8,234
  buffers, most of them on the lane inputs into the tiles, 3.1 ps short on
  average at FF. The buffers belonged to no group, so the legalizer moved
  them out of the exclusive lane strips into the spine, up to 148 rows
  away, and ran for half an hour before the step was stopped. Every buffer
  inside a strip or channel, and every hold buffer joined to a member of a
  group, now joins that group first (``cluster_port_groups.tcl``): 7,609
  joined, and the step ended in minutes.
- The run then reached detailed routing (cluster-route-4) and was stopped
  there for the new grid, which changes M7.
- In this run, the repair at global routing put 452 new hold buffers into
  the strips outside their group, and the flow's legalization right after
  it failed (DPL-0036). The flow has no hook between the two, so the hook
  ahead of global routing wraps the legalizer to call the same join first
  (``cluster_pre_grt.tcl``), and global routing was run again: 854 buffers
  joined.

The lane-input hold buffers come from the reference register of the port
budgets. The budgets count from the register nearest the mean at every
corner, and at FF that register stood 17 ps ahead of the spine's mean,
since the delay buffers that balance the spine at SS scale differently at
FF. The tile's registers, at the spine's mean, then see the lane inputs
that much early.

4. Results
==========

The following table compares the run with cluster-cts-3 and
cluster-route-3 at each stage. Timing is the flow's own report.

================================  ======================  ======================
Figure                            cluster-route-3         cluster-route-5
================================  ======================  ======================
Tile insertion used               168.2 ps                205.3 ps
Spine mean after the tree, SS     496.2 ps                534.0 ps
Spine mean after the tree, FF     357.6 ps                380.1 ps
Tile clk pins, SS                 322 to 325 ps           321 to 323 ps
Hold buffers after the tree       1,936 (2.11%)           6,245 (6.49%)
Setup WNS, global route           +0.2 ps                 +10.1 ps
Hold WNS, global route            +10.0 ps                +10.0 ps
Global route overflow             0                       0
Global route wire length          799,994 um              787,603 um
================================  ======================  ======================

Detailed routing reached no violation after six passes, in 1 hour 11
minutes on 7 threads, beside the tile's ECO stages and sign-off runs::

  pass   0      1      2      3      4      5      6
  viol.  12650  1421   810    27     4      4      0

The routed wire length is 713,346 um, of which 212 um lie on M7. The final
step filled, extracted and merged the tile's GDS in about 20 minutes, and
the design area is 268,598 um2. The layout picture is
runs/vmc_cluster_routed.png.

5. Sign-off
===========

``signoff run signoff/vmc_cluster.toml -j 8 -D tile_views=build/flow/tile/views
--record`` read the tile's views after its ECO stages. Their LEF equals
the one that the cluster was built with, and their insertion is 203.6 ps
against 205.3 ps, since the first ECO rerouted the tile's clock port net.
The following table compares the run with cluster-route-3.

===========  =================================  =================================
Check        cluster-route-3                    cluster-route-5
===========  =================================  =================================
slack        setup -112.3 ps on 2,182 lane      setup -0.3 ps on ing_tdata[118],
             outputs, hold -77.3 ps on 4,307    hold -2.4 ps on 9 endpoints
             endpoints
ir           VDD 20.1%, VSS 18.3%               VDD 0.75%, VSS 0.54% (pass)
clocks       not reached                        pass
electrical   38 pins over 0.32 ns               6 pins, worst 0.344 ns
gatesim      mbist_fault seeds 1 and 2 fail     pass (fault model fixed)
lvs          not reached                        wells only (tool row, below)
drc          not reached                        1 marker, V1.S.2
===========  =================================  =================================

The run ended SIGNOFF FAIL only on the pending rows of checks that now
pass (gatesim, ir, clocks, goals, record), which were then removed. It
passed lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power (1,539.5 mW),
ir, clocks, corners, parasitics, sdc, constrained, exceptions, goals and
record, and left drc, lvs, slack, electrical and levels open. The DRC
marker is one V1 corner spacing in the south lane strip at (479.25, 18.46)
um, in the 647 of 3,234 windows that the deck ran on::

  fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances' at (479.25, 18.46)

The LVS item is the wells check alone, and it reads the tiles' wells
without their taps::

  fail wells: 9504 n-wells reach no tap (fill every row): 667.656,364.77 um, ...
  note: traced to their pins, and not checked inside: vmc_tile

The five places named lie in gen_tile[3] at the tile's centre line, where
its full-width wells have their middle. The GDS holds 11,624 n-wells inside
the eight tiles and 3,493 outside them. ``make wells`` (checks/wells.py)
holds each level's wells to its own taps: all 1,453 wells of vmc_tile reach
a tile tap, and all 3,493 outside the tiles reach a cluster tap. With the
tile's taps removed, it fails on every tile well (``make wells-cases``).
The item stays open as a tool row. The levels check is open because the
tile's own run is.

The own checks ran on both final databases. The scan shift reads all 280
chains back (``make scan-shift``, 972 shift cycles, the routed tile's 32
chains as well). Flat timing (``make flat-timing``) passes setup in every
mode at both corners, and misses hold by 3.8 ps from tile to spine at SS
and by 2.4 ps at FF in func and mbist, where cluster-route-3 missed setup
by 90.5 ps and hold by 56.5 ps. Of 13,510 port registers, 9 lie outside the
45 ps window at SS, the worst 48.8 ps early, and none at FF
(``make port-arrivals``), against 542 before.

6. Open
=======

- Hold misses of 2.4 ps on 9 endpoints and setup of 0.3 ps on one ingress
  input; flat timing misses hold by 3.8 ps from tile to spine at SS.
- Six pins up to 0.344 ns against the 0.32 ns slew limit at SS.
- The V1.S.2 marker in the south lane strip, and the deck's other windows,
  which this run did not draw.
- The latency from ``clk`` to the registers is 534.0 ps at SS against the
  450 ps cap: the tile clk pins are reached at 321 to 323 ps, and the
  spine waits for the tiles' registers.
- The lane-input hold buffers (6,245 after the tree, 7.53% of the spine's
  cell area at the end), which a reference register nearer the mean at FF
  would mostly save.
