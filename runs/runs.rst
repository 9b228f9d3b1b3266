===================
Cotillion-VMC runs
===================

1. Run table
============

Every flow run that decided something is listed below. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 27 ps of setup uncertainty, from
the flow's own report at the stage reached: with ideal clocks up to
placement, and with the built tree after it. Hold is at the fast corner.
Overflow is that of global routing, and the DRC count that of the router
after its first pass where detailed routing was started. A run that reached
sign-off gives the whole run's timing, with extracted parasitics, and the
router's markers left at the end of detailed routing.
A tile run from tile-cts-1 on, and a cluster run from cluster-place-2 on,
has a record of its own (runs/tile-NAME.rst, runs/cluster-NAME.rst).
release-1.0 to release-1.3, the runs of ``make signoff`` from a clean
checkout of commits 67d565f, 5b78809, 3af2242 and (in two starts)
2f8cd5b and f45b620, are recorded in runs/release-1.0.rst to
runs/release-1.3.rst, with one row for each level. release-1.4, the
cluster's ECO stage run again on release-1.3's routing with the tile
views' early clock-to-output arcs (commit 08825ee), is recorded in
runs/release-1.4.rst; its tile is release-1.3's. release-1.5, the steps
of ``make signoff`` at commit b4bce38 with the mended clock balance, is
recorded in runs/release-1.5.rst. The ECO-stage rows of
cluster-route-10 and -11 give the stage's estimate after its repair; both
runs were stopped in detailed routing. cluster-route-13 ran the repair alone.

=====================  =========  ============  ========  ========  ========  ========  ========  ============
Run                    RTL        Stage         WNS (ps)  TNS (ps)  Hold      Overflow  DRC       Area (um2)
=====================  =========  ============  ========  ========  ========  ========  ========  ============
tile-place-1           early      placement     +31.5     0         -9.6      --        --        56.2%
tile-place-2           early      placement     +17.0     0         -9.9      --        --        56.1%
tile-place-3           4ab2223    placement     +33.6     0         -13.0     --        --        56.2%
tile-place-4           68d365f    placement     +8.3      0         -9.9      --        --        17,475
tile-cts-1             68d365f    clock tree    -0.8      -1.4      +9.9      --        --        --
tile-route-1           f28c9a7    global route  +6.4      0         +0.1      0         --        18,647
tile-route-2           f28c9a7    global route  --        --        --        114       --        --
tile-route-3           f28c9a7    global route  +6.8      0         +3.7      0         23,036    --
cluster-place-1        ff1a7a3    placement     -481.8    --        --        --        --        260,604
cluster-place-2        f28c9a7    placement     +1.9      0         --        --        --        261,285
cluster-cts-1          f28c9a7    clock tree    --        --        -147      --        --        --
cluster-cts-2          f28c9a7    clock tree    --        --        -205.8    --        --        --
cluster-route-1        f28c9a7    global route  -63.3     -601.8    -260.3    0         11,322    261,780
cluster-place-3        a058eca    placement     +8.8      0         --        --        --        261,333
tile-cts-2             f28c9a7    global route  +7.2      0         +10.0     0         --        --
cluster-route-2        a058eca    global route  -52.5     -492.1    -161.3    0         11,895    268,044
cluster-cts-3          a058eca    global route  +0.2      0         +10.0     0         --        268,179
tile-route-4           f28c9a7    sign-off      -7.5      -56.5     -10.0     0         1,988     18,619
cluster-route-3        a058eca    GDS           --        --        --        0         0         268,229
tile-route-5           a058eca    sign-off      -0.9      -1.3      -1.3      0         1         18,598
cluster-route-5        a058eca    sign-off      -0.3      -0.3      -2.4      0         0         268,598
tile-route-6           f18819a    sign-off      +65.6     0         +7.7      0         0         18,482
cluster-route-6        f18819a    global route  +10.3     0         +10.0     0         12,128    --
tile-route-7           f18819a    global route  +39.8     0         +10.0     0         18,072    --
release-1.0 tile       f18819a    sign-off      +48.8     0         +9.4      0         0         18,484
release-1.0 cluster    f18819a    sign-off      -5.3      -11.2     +1.4      0         0         267,543
tile-route-8           f18819a    sign-off      +50.0     0         +9.6      0         0         18,453
tile-route-9           f18819a    detail route  +51.9     0         -3.6      0         18,204    --
cluster-route-7        f18819a    sign-off      +9.3      0         -2.7      0         0         267,583
cluster-route-8        f18819a    sign-off      +9.8      0         +2.1      0         0         --
cluster-cts-4          f18819a    clock tree    --        --        --        --        --        --
tile-route-10          f18819a    detail route  --        --        --        0         72        --
cluster-route-9        f18819a    sign-off      +10.3     0         +1.4      0         0         --
tile-route-11          f18819a    detail route  --        --        --        0         0         --
cluster-cts-5          f18819a    global route  +10.1     0         +10.0     0         --        --
cluster-cts-6          f18819a    global route  +11.3     0         +9.5      0         --        --
release-1.1 tile       f18819a    sign-off      +50.0     0         +9.6      0         0         18,453
release-1.1 cluster    f18819a    sign-off      +10.2     0         +3.1      0         0         --
cluster-route-10       f18819a    ECO stage     +11.6     0         -13.1     --        --        --
tile-route-12          f18819a    sign-off      +49.3     0         +9.7      0         0         --
cluster-route-11       f18819a    ECO stage     +11.1     0         -11.5     --        --        --
cluster-route-12       f18819a    sign-off      +10.1     0         +1.2      0         0         --
cluster-route-13       f18819a    ECO repair    +10.7     0         -6.7      --        --        --
release-1.2 tile       f18819a    sign-off      +50.8     0         +8.5      0         0         18,454
release-1.2 cluster    f18819a    sign-off      +24.6     0         +3.1      0         0         --
release-1.3 tile       2f8cd5b    sign-off      +70.5     0         +7.4      0         0         18,472
release-1.3 cluster    2f8cd5b    sign-off      +9.7      0         +5.9      0         0         --
release-1.4 cluster    2f8cd5b    ECO sign-off  +10.3     0         +9.0      0         0         --
cluster-cts-7          2f8cd5b    clock tree    --        --        --        --        --        --
release-1.5 tile       2f8cd5b    sign-off      +70.5     0         +7.4      0         0         18,472
release-1.5 cluster    2f8cd5b    sign-off      +15.9     0         +5.4      0         0         --
=====================  =========  ============  ========  ========  ========  ========  ========  ============

The area column gives the placed design area (cells, taps and SRAMs) where
it was recorded, and the utilization otherwise. The tile's core is 177.12 x
175.50 um up to tile-cts-1 and 177.12 x 179.82 um from tile-route-1 on, whose
RTL keeps register copies apart.

2. Records
==========

2.1 tile-place-1 to tile-place-3: first placements of the full tile
--------------------------------------------------------------------

The first synthesis of the full tile gave 37,536 cells including the 32
SRAMs (16,250 um2, 9,087 flops, 25 clock gates), against the plan's
estimate of 24,000. The floorplan sizes the core from the measured area at
56% utilization, so the tile came out 177 x 175 um instead of the planned
180 x 145, the extra height going into the north band (66 um), where the
lane-side port registers, the response queue and the network stages sit.

::

  [INFO FLW-0904] cells 5905.5 um2 (scan flops counted), macros 11235.8 um2, taps about 7966
  [INFO FLW-0905] core 177.120 x 175.230 um at 56.0% utilization
  [INFO FLW-0925] 9087 flops replaced by scan flops, 25 clock gates on scan_en

Run 2 ordered the scan chains and scan ports by column, which cut the worst
``scan_out`` path from 389 ps to 255 ps, and added the 10% derate on the
SRAM's setup and hold checks. Run 3 took the RTL as committed with the tile
units. Setup was met in all three. The 175 hold misses of run 3 are mostly
on SRAM ``wd_in`` pins (126), which the clock tree is planned to cover by
clocking the SRAMs early.

2.2 tile-place-4: committed RTL, through the CI path
----------------------------------------------------

This run was started by ``make tile-early`` on a clean build folder and took
29 minutes on 6 cores, with the early sign-off checks at the end. The placed
tile meets setup at SS by 8.3 ps. Its worst path runs from the
``lane_release`` input through the stream engines' arming logic into the
load enables of the ingress line registers::

  400.0  400.0 ^ input external delay
  101.5  501.5 ^ lane_release[1] (in)
  ...      ...   NAND2, OA21, OR3, OR2, three buffers to 17 loads, AO21
   33.8  845.6 v u_ingress.line_base[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
          853.9   data required time
            8.3   slack (MET)

The margin will not survive the clock tree and routing. The RTL change that
follows is to compute the arming condition of each buffer from registers
only, so that one gate and a buffer tree follow the pin. The floorplan and
scan check passed all its items::

  PASS utilization: 56.2% (cells, taps and macros over the core), target 56 +/- 3
  PASS macro orientation: buffer A MY, buffer B R0
  PASS scan chains: 32 chains, 98 to 290 flops, every flop once
  PASS SLVT share: 10.9% of 38840 cells, limit 35%

``signoff run --early`` on the placed database passed lock, placement (taps),
sdc (30 items), constrained (26) and exceptions (3), with 60,810 timed
endpoints and 11 exceptions covering 726 endpoints.

Not checked in these runs: clock tree, routing, congestion, IR drop,
extracted timing and hold after the tree.

2.3 cluster-place-1: eight tiles around the spine
-------------------------------------------------

The cluster was placed with provisional views of the placed tile (LEF and
one Liberty file a corner, each written in a session of its own). The die is
767.2 x 406.9 um, about 1.9 times as wide as tall, with the tiles of 179.28 x
177.39 um in two rows and the spine between them::

  [INFO FLW-0952] Tile 179.280 x 177.390 um, die 767.232 x 406.890 um.
  Design area 260604 um^2 84% utilization.

The spine logic gathers at the four column points of the ingress bus and the
egress merge chain, and the lane-port buffers sit in the strips along the
north and south edges, directly outside each tile's lane pins.

The layout picture (runs/vmc_cluster_placed.png) now shows the later
placement of run cluster-place-2, whose floorplan is the same.

The 40 worst paths of ``clk`` are all scan-chain ports in func mode. A tile's
scan output leaves its south-west corner about 430 ps after the clock in the
provisional view, then crosses up to 700 um of spine to the west edge, where
the 300 ps chain budget leaves no room::

  430.8  430.8 v gen_tile[3].u_tile/scan_out[27] (vmc_tile)
   ...    ...    six repeaters along the spine
  367.3 1052.3 v scan_out[131] (out)
        -471.0   slack (VIOLATED)

The chain ports carry data only in shift, at 5 ns, where they fit easily. The
fix is a spine register on each tile chain's input and output, which also
keeps the shift path short, or a chain budget in func mode that reflects the
die. Functional paths were not reported separately in this run, so their
worst slack is still to be read. Not checked: clock tree, routing, IR drop.

2.4 Cluster bench: input race under Verilator
---------------------------------------------

The first runs of the cluster bench failed 8 of 11 runs on the RTL, with
responses shown twice, late ``lane_owned``, lost credits, ingress lines
written without their beats and egress beats changing under a low
``egr_tready``. Probes at the falling edge showed ``lane_rsp_ready`` low and
``lane_rsp_valid`` high while the RTL's ``transfer`` net read 1. The bench
wrote the DUT's inputs with nonblocking assignments from class methods, and
Verilator applied them after the edge without evaluating the nets that read
them, so any input that reached a register through a net was seen one edge
late. The RTL was first changed to read these pins inside its register
processes, which made the runs pass but did not remove the cause. The bench
now drives every input 0.1 ns after the clock edge and samples outputs with
clocking blocks. A monitor counts no input changing at a clock edge, and the
bench passes on the RTL of commit 4ab2223, in which the cluster's ingress and
egress pin stages still read their pins through nets. The tile bench drives
its inputs at the falling edge and never had the race.

=======================  ====================  ====================
Cluster bench, 11 runs   RTL of 4ab2223        RTL of 2c8ebb4
=======================  ====================  ====================
Bench before the fix     5 pass, 6 fail        11 pass
Bench after the fix      11 pass               11 pass
=======================  ====================  ====================
