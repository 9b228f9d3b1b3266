=================================
Cotillion-VMC integration notes
=================================

1. Block
========

``vmc_cluster`` is the FFT vector memory cluster of a 5G NR baseband DSP,
built in ASAP7 as a hard macro with its own power grid up to M9, and the
chip places four of them. One cluster is the working memory of eight vector
DSP cores. Each core owns one hardened tile ``vmc_tile`` through a 16-lane
port on the tile's outer edge. The spine between the two tile rows holds
the 128-bit AXI4-Stream ingress and egress, the register ring root, the
MBIST controller, the reset synchronizers and the clock entry. Function,
ports and registers are given in the Cotillion-VMC specification and the
Cotillion-VMC interface specification.

Tiles 0 to 3 form the north row (R0, lane port up) and tiles 4 to 7 the
south row (MX, lane port down), tile t + 4 standing below tile t. The
cluster's buffers on the lane ports sit in a strip of rows along the north
and south edges, so each core must stand against the lane edge of its tile.

The main figures are given in the following table. A figure marked with a
run was measured in that run; release-1.0 to release-1.3 are the runs of
``make signoff`` from a clean checkout that the project's run records
describe (the outline and the pin counts are the same in all four).

==============================  ===============================================  ===============
Item                            Value                                            Run
==============================  ===============================================  ===============
Core clock ``clk``              1105.92 MHz (904.2 ps)                           --
Ring clock ``ring_clk``         200 MHz, asynchronous to ``clk``                 --
Tiles                           8, each with 32 ``fakeram7_256x32`` (256 SRAMs)  --
Read latency at the lane pins   6 cycles                                         --
Outline goal                    at most 331,000 um2 (782 x 424 um)               --
Die                             767.232 x 415.530 um, 318,808 um2                release-1.0
Tile                            179.28 x 181.71 um, 32,577 um2                   release-1.0
Tile pitch, channels            189.216 um, 9.936 um                             release-1.0
Spine, lane strips              39.69 um, 6.21 um                                release-1.0
Signal pins                     9,562                                            release-1.0
Placed cells                    415,595 with the tiles, 46,027 in the spine      release-1.4
MBIST run                       5,151 cycles, 256 SRAMs, none failing            release-1.0
==============================  ===============================================  ===============

The tiles stand at the places given in the following table (release-1.0),
in the cluster's coordinates with the origin at the die's south-west corner.
The ring hop is the station's hop count in a ring frame (section 8).

======  ===========  =====================  ====================  ========
Tile    Row          x (um)                 y (um)                Ring hop
======  ===========  =====================  ====================  ========
0       north, R0    10.368 to 189.648      227.610 to 409.320    1
1       north, R0    199.584 to 378.864     227.610 to 409.320    2
2       north, R0    388.800 to 568.080     227.610 to 409.320    3
3       north, R0    578.016 to 757.296     227.610 to 409.320    4
4       south, MX    10.368 to 189.648      6.210 to 187.920      8
5       south, MX    199.584 to 378.864     6.210 to 187.920      7
6       south, MX    388.800 to 568.080     6.210 to 187.920      6
7       south, MX    578.016 to 757.296     6.210 to 187.920      5
======  ===========  =====================  ====================  ========

The design is not signed off. Section 11 lists what is open.

2. Pins
=======

Every signal pin lies on the die edge and is 0.192 um deep. Each lane pin
stands straight outside the tile pin that it feeds, on M5 at the tile pin's
own x, so the lane map of a tile repeats at the tile pitch. The west and
east pins are stacked on M4 around the middle of the spine. The following
table gives the pin map of release-1.0, counted at the pin centres in its
final database.

=====  ====================================================  =====  ========  ====================  =====
Edge   Port groups                                           Layer  Pitch     Span (um)             Count
=====  ====================================================  =====  ========  ====================  =====
North  ``lane_*`` of tiles 0 to 3, 1,079 a tile              M5     0.144 um  x 11.100 to 733.980   4,316
North  ``clk``, channel between tiles 1 and 2                M5     --        x 383.820             1
South  ``lane_*`` of tiles 4 to 7, 1,079 a tile              M5     0.144 um  x 11.100 to 733.980   4,316
West   ``scan_in``, ``scan_out`` 24 to 151 (tiles 0 to 3)    M4     0.096 um  y 221.388 to 245.868  256
West   ``ring_out_*``                                        M4     0.096 um  y 216.780 to 221.292  48
West   ``ring_in_*``                                         M4     0.096 um  y 212.172 to 216.684  48
West   ``ring_clk``, ``ring_rst_n``, ``rst_n``,              M4     0.096 um  y 211.692 to 212.076  5
       ``scan_en``, ``test_mode``
West   ``scan_in``, ``scan_out`` 0 to 23 (spine)             M4     0.096 um  y 207.084 to 211.596  48
West   ``ing_*``                                             M4     0.096 um  y 194.220 to 206.988  134
West   ``scan_in``, ``scan_out`` 152 to 279 (tiles 4 to 7)   M4     0.096 um  y 169.644 to 194.124  256
East   ``egr_*``                                             M4     0.096 um  y 201.420 to 214.188  134
Top    ``VDD``, ``VSS`` straps (section 3)                   M9     6.0 um    x 0.54 to 764.54      255
=====  ====================================================  =====  ========  ====================  =====

A pitch is the least distance between neighbours (three M5 tracks, or two
M4 tracks). The tile has its 1,079 lane pins on its north edge, its other
472 pins on the south edge, all on M5, and 34 M6 straps of each rail as
supply pins (release-1.0).

3. Power
========

The tile grid has M1 and M2 rails, M5 straps that also cross every SRAM to
reach its M4 supply pins, and M6 straps, which are the tile's supply pins.
The cluster joins them with M7 straps and carries an M8 and M9 mesh over its
whole outline. Its supply pins are the M9 straps, the only place where the
chip connects. The cluster grid is given in the following table.

======  ==========  ========  =======  ===================================================
Layer   Direction   Width     Pitch    Use
======  ==========  ========  =======  ===================================================
M1, M2  horizontal  0.018 um  0.54 um  rails
M5      vertical    0.12 um   5.4 um   spine, channels and strips
M6      horizontal  0.288 um  5.4 um   tile supply pins, and straps outside the tiles
M7      vertical    0.544 um  10.8 um  pairs every 10.8 um from each tile's centre line
M8      horizontal  2.0 um    6.0 um   mesh, VDD and VSS 1.0 um apart
M9      vertical    2.0 um    6.0 um   supply pins, left edges VSS 0.54 um, VDD 3.54 um
======  ==========  ========  =======  ===================================================

M8 and M9 carry no signals and are filled to the deck's limits (2.0 um of
width and 1.0 um between shapes). The chip's bumps are assumed at a 50 um
pitch for each rail, VDD and VSS in a checkerboard, each with a 16 um pad:
VDD bumps at x and y = 25 + 50i um and VSS bumps at 50 + 50i um from the
cluster's origin. A bump feeds every M9 strap of its rail under its pad, at
points 2 um apart along the strap. The drop figures below hold for bumps at
these places, and another bump array must be analysed again. The static
drop limit of 3% a rail counts from the bump feed points to the cells, and
is shared out as 1.0% inside the tile and 2.0% in the cluster grid. The
SRAM power is assumed at 2.0 mW for each active SRAM, 64 mW a tile and
512 mW a cluster. The following table gives the drop and the power that
sign-off measured.

=================================  ==========  ==============================  ===============
Item                               Limit       Measured                        Run
=================================  ==========  ==============================  ===============
Drop in the tile grid              1.0%        VDD 0.617%, VSS 0.547%          release-1.3
Drop in the cluster grid           2.0%        VDD 0.590%, VSS 0.662%          release-1.3
Drop of both levels, worst rails   3%          1.28%                           release-1.3
Tile power                         --          194.6 mW, of which 163.5 mW     release-1.3
                                               the SRAMs' Liberty
Cluster power                      --          1,567.8 mW                      release-1.4
=================================  ==========  ==============================  ===============

4. Clocks
=========

``clk`` (1105.92 MHz) enters on M5 in the middle of the north edge and runs
down the channel between tiles 1 and 2 to the middle of the spine.
``ring_clk`` (200 MHz, asynchronous to ``clk``) enters on M4 on the west
edge (section 2). The cluster tree is balanced to the registers inside the
tiles, each tile's clock pin being reached earlier than the spine registers
by the tile's own insertion delay, so that tile and spine registers share
one mean arrival. The specification caps the tile insertion at 200 ps and
the latency from the ``clk`` pin to any register at 450 ps. The port
budgets count from the mean arrival (section 5), so the chip's tree must
reach ``clk`` earlier than the registers at the far end of each port by
that arrival.

The mean register arrival behind each clock pin is given in the following
table, as sign-off's clocks check reads it with extracted parasitics.

============  ===================  ========  ========  ========  ===============
Clock         Level                SS        TT        FF        Run
============  ===================  ========  ========  ========  ===============
``clk``       cluster              560.1 ps  459.9 ps  407.6 ps  release-1.4
``ring_clk``  cluster              335.9 ps  256.4 ps  217.6 ps  release-1.4
``clk``       tile                 261.8 ps  218.9 ps  198.2 ps  release-1.3
``ring_clk``  tile                 64.6 ps   50.0 ps   42.9 ps   release-1.3
============  ===================  ========  ========  ========  ===============

In scan shift the chip's clock controller drives the 200 MHz shift clock
into both clock ports, so the block has no scan clock port and no clock
multiplexer. A chain never mixes the two domains, so no lockup latch is
needed.

5. Port timing
==============

Every stream and ring port of the cluster is registered directly behind its
pin. The lane ports are buffered in the strips and not registered, so their
registers are the tile's and the read latency at the cluster pins equals
the tile's. A budget is the part of the cycle that the chip takes, counted
from the clock edge at the cluster's mean register arrival. An input is
valid at its pin at most the budget after that edge, and an output leaves
the budget for the chip's path from the pin to its capturing register.
Every minimum is 0.

The cluster's budgets are given in the following table. They hold in func
and mbist, and shift keeps them on the functional ports. Sign-off drives
every input with a BUFx4_ASAP7_75t_R and loads every output with 4 fF.

=====================================  ==========  ========  ========  ====================================
Ports                                  Clock       Input     Output    Reason
=====================================  ==========  ========  ========  ====================================
``lane_*``                             clk         360 ps    360 ps    each core adjacent
``ing_*``                              clk         490 ps    490 ps    fronthaul source far across the die
``egr_*``                              clk         450 ps    450 ps    sink far across the die
``ring_in_*``, ``ring_out_*``          ring_clk    2.25 ns   2.25 ns   --
``scan_in``, ``scan_out``, shift       by chain    2.5 ns    2.5 ns    half the 5 ns shift period
``scan_in``, ``scan_out``, func/mbist  by chain    300 ps    300 ps    hold only, no data outside shift
``rst_n``                              clk         904.2 ps  --        pin to synchronizer
``ring_rst_n``                         ring_clk    5 ns      --        pin to synchronizer
=====================================  ==========  ========  ========  ====================================

The resets take no hold check, and ``scan_en`` and ``test_mode`` are held
by case analysis in each mode. Sign-off times with 27 ps of setup and 8 ps
of hold uncertainty, a 5% derate and a 320 ps slew limit. A weaker chip
driver or a load over 4 fF needs the ports timed again. The input pin
capacitance and output drive of each port are given by the release run's
Liberty views.

The tile's budgets follow from the cluster's, the strip buffers and the
spine hops, as given in the following table. Every tile pin is driven by,
or drives, a buffer of the cluster beside it.

=============================  ========  =======  =======  =================  ====  ===================================
Tile ports                     Clock     Input    Output   Driver             Load  Derivation
=============================  ========  =======  =======  =================  ====  ===================================
``lane_*``                     clk       400 ps   400 ps   BUFx4_ASAP7_75t_R  3 fF  cluster 360 ps, strip buffer and
                                                                                    10 um of wire 40 ps
``ing_*``, ``egr_*``           clk       300 ps   300 ps   BUFx4_ASAP7_75t_R  3 fF  spine register one hop away: clock
                                                                                    to output and up to 150 um of
                                                                                    buffered wire
``bist_*``, ``rst_n``          clk       300 ps   --       BUFx4_ASAP7_75t_R  --    as the stream ports
``ring_in_*``, ``ring_out_*``  ring_clk  2.25 ns  2.25 ns  BUFx4_ASAP7_75t_R  3 fF  as the cluster
``ring_rst_n``                 ring_clk  2.25 ns  --       BUFx4_ASAP7_75t_R  --    as the ring ports
``scan_in``, ``scan_out``      both      300 ps   300 ps   BUFx4_ASAP7_75t_R  3 fF  spine hop, and 2.25 ns in shift
=============================  ========  =======  =======  =================  ====  ===================================

Each budget counts from the mean clock arrival at the tile's own
registers. ``make tile-budgets`` reads, from the flat timing of both final
netlists with their extracted parasitics, the arrival and required time at
every tile pin of the eight copies in func and mbist at SS and FF, and
fails where the cluster uses more than the tile's budget gives (method in
the project's check notes). Section 11 gives its result.

6. Resets
=========

Both resets are active low and asynchronous at the cluster. Each is
synchronized at the west end of the spine by a two-flop synchronizer and
pipelined with the same number of stages to every register of its domain,
so the whole domain leaves reset at one edge. Every register is reset
synchronously, so both clocks must run while a reset is low. The following
table gives the release depth, in edges of the domain's clock from the
first synchronizer stage sampling the reset high, and the minimum low time.

==============  ==========  =============  ======================
Reset           Domain      Release depth  Minimum low time
==============  ==========  =============  ======================
``rst_n``       ``clk``     7              40 ns (8 ring_clk)
``ring_rst_n``  ring_clk    4              40 ns (8 ring_clk)
==============  ==========  =============  ======================

The minimum covers the round trip of a ring access that is waiting in a
station's crossing when one domain is reset. The specification sets no
order between the resets, and either may be asserted alone with the effects
given in the Cotillion-VMC interface specification, section 2.2. Until a
domain's registers run, no port of that domain accepts a transfer. The host
sends its first ring frame at least 4 ``ring_clk`` cycles after the ring
domain's release, because frames sent earlier are lost. ``test_mode`` makes
both synchronizers transparent, so that in scan the resets act from the
pins.

7. Test
=======

Every flop is a scan flop, and register groups with a common enable are
clock-gated with the kit's ICG, whose test enable is ``scan_en``. The test
ports are given in the following table.

===============  =====  ======  ===============================================================
Port             Dir    Width   Use
===============  =====  ======  ===============================================================
``scan_in``      in     280     chain inputs, 24 + 32 x ``TILES``
``scan_out``     out    280     chain outputs, carrying data in shift only
``scan_en``      in     1       shift enable and clock-gate test enable, 1 in shift
``test_mode``    in     1       1 in all scan operation, makes the reset synchronizers transparent
===============  =====  ======  ===============================================================

``scan_en`` and ``test_mode`` are held low in func and mbist, and they
change only between shift and capture, with whole shift periods to settle.
Chains 0 to 23 are the spine's, and chain 24 + 32t + c is chain c of tile
t. Each holds at most 400 flops of one clock domain. The ``ring_clk`` flops
are in spine chain 23 and in chain 31 of each tile, and every other chain
is clocked by ``clk``. The chain lengths as built are given in the
following table.

=================================  ==========  ========================  ======================
Item                               Limit       Measured                  Run
=================================  ==========  ========================  ======================
Flops a chain, all 280 chains      400         98 to 324                 release-1.0
Flops a chain, spine               400         148 to 290                cluster-place-3
Shift through every chain          reads back  280 chains, 972 cycles    release-1.0
=================================  ==========  ========================  ======================

8. MBIST
========

The MBIST controller at the middle of the spine runs March C- on all 256
SRAMs at once at the core clock, once with the solid background and once
with the checkerboard, in about 5,150 cycles. It is started and read over
the register ring, one frame outstanding at a time, as follows.

1. Write 1 to bit 0 of ``BIST_CONTROL``, which starts a run if none is
   running.
2. Read ``BIST_STATUS`` until bit 1 (done) is set, then ``BIST_CYCLES``.
3. Read ``BIST_FAIL`` of every tile at its ring hop (section 1). Bit
   2b + u is set when the SRAM of bank b and buffer u (0 = A, 1 = B) failed.

The registers are given in the following table.

======  ================  =======  ======  =====  ===========================================
Hop     Register          Address  Access  Reset  Fields
======  ================  =======  ======  =====  ===========================================
0       ``BIST_CONTROL``  0x01     W       --     bit 0 = 1 starts MBIST if idle
0       ``BIST_STATUS``   0x02     R       0x0    bit 0 running, bit 1 done
0       ``BIST_CYCLES``   0x03     R       0x0    clk cycles of the last run
1 to 8  ``STATUS``        0x10     R       0x3    bit 4 ``bist_active`` of the tile
1 to 8  ``BIST_FAIL``     0x20     R       0x0    bit 2b + u: SRAM of bank b, buffer u failed
======  ================  =======  ======  =====  ===========================================

While a run goes on, every tile holds ``lane_wr_ready`` and
``lane_rd_ready`` low and pauses its stream engines. Lane requests accepted
before ``bist_active`` reached the tile complete normally. After a run
every SRAM word holds 0x55555555, and buffer ownership and configuration
are unchanged. An ``rst_n`` during a run abandons it, and ``BIST_STATUS``
then reads idle, not done. The failing SRAM of a tile t is the instance
``gen_tile[t].u_tile.gen_bank[b].u_bank.u_sram_a.u_macro`` for buffer A,
and ``u_sram_b`` for buffer B. The measured run is given in section 1, and
the gate-level runs of release-1.0 (sign-off's gatesim, on the synthesized
and the final netlist) located a stuck bit in exactly the SRAM that held
it.

9. Keep-outs and halos
======================

No chip wire may cross the cluster. M1 to M7 carry its signals, and M8
and M9 are filled with its straps, so the bump pads above M9 are the only
chip shapes over it. Outside its outline the cluster needs room only for
the chip's wires to its pins (section 2). The keep-outs inside the outline
are given in the following table, in the coordinates of release-1.0.

===========================  ===============================================  ======================================
Keep-out                     Extent                                           Use
===========================  ===============================================  ======================================
Die-to-core margin           0.54 um a side (10 sites, 2 rows)                no cells, keeps them off the edge pins
Lane strips                  y 0.54 to 5.21 and 410.86 to 415.53 um           lane buffers only (exclusive)
Port channels                x 0.54 to 9.342 and 758.322 to 766.692 um        port buffers only (exclusive)
Tile row halo                1 um around each tile                            no rows
Tile grid halo               1.0 um east and west, 0.5 um north and south     cluster grid straps stop at it
===========================  ===============================================  ======================================

10. Hand-off views
==================

The views of each level are written by ``make views`` from its final
database. They are built, never committed. The tile's views are given in
the following table.

============================  ============================================================
View                          Files in ``build/views/tile/``
============================  ============================================================
GDS                           ``vmc_tile.gds``
LEF abstract                  ``vmc_tile.lef``
Liberty at SS, TT and FF      ``vmc_tile_slow.lib``, ``vmc_tile_typical.lib``,
                              ``vmc_tile_fast.lib``
Netlist                       ``vmc_tile.v``
Netlist with physical cells   ``vmc_tile_lvs.v``
SPEF at SS, TT and FF         ``vmc_tile_slow.spef``, ``vmc_tile_typical.spef``,
                              ``vmc_tile_fast.spef``
SDC of func, mbist and shift  ``vmc_tile_func.sdc``, ``vmc_tile_mbist.sdc``,
                              ``vmc_tile_shift.sdc``
============================  ============================================================

The setup and hold arcs of the Liberty views carry the level's own
on-chip variation: 5% early and late on every cell and net, and 10% on the
SRAMs inside the tile. OpenSTA's ``write_timing_model`` ignores
``set_timing_derate`` (the views of tile-route-8, written again with the
derates in their constraints, came out byte for byte the same), so the
view writer times every input a second time with the derates, from an
input delay of 0 ps, and adds the difference to each arc
(``flow/scripts/view_ocv.tcl``). It first checks that the timing without
the derates gives every written arc to 0.01 ps, and stops otherwise. On
the tile of release-1.1 the derate adds up to 27.9 ps to a setup arc and
24.6 ps to a hold arc at SS, and 18.1 ps and 16.0 ps at FF. Read on
release-1.1's routed cluster, ``lane_rsp_ready`` of gen_tile[2] has
+27.0 ps of setup at SS on the views without the derate and +2.8 ps with
it, where flat timing of both netlists read -13.6 ps.

Each clock-to-output arc is given twice, with a late and an early table.
``write_timing_model`` writes the late arrival at the port alone, and a
reader takes one table for early and late paths alike, so that a top's
hold on paths out of the block was timed from the late arrival. On the
tile of release-1.3 at FF, ``egr_data[20]`` read 267.8 ps in the view at
5.76 fF against 254.6 ps early through the tile's netlist; the tile's own
clock tree stands 11 ps apart early and late at its registers, since
Liberty gives each pin a capacitance range. The view writer therefore
times every output at each load of its arc's table, with the parasitics
read again at each load, writes the late arrivals and slews into the
arc's tables and adds an early arc beside it
(``flow/scripts/view_outputs.tcl``). A late path takes the later of the
two arcs and an early path the earlier. Both carry a condition that always
holds, ``test_mode | !test_mode`` and ``!test_mode | test_mode``: OpenSTA
keeps only the first of two arcs alike in all else, and where one arc has
a condition that holds under case analysis and the other none, it takes
the conditioned one alone, for late paths too. The writer then reads the
written file back and stops (FLW-1013) where an output's earliest arc
gives more than its early arrival, or its latest arc less than its late
one, at any load of the table; release-1.3's FF view of the tile fails it
on 20,203 of 20,412 values, by up to 155.9 ps early on
``lane_rsp_data[447]``. The clock-to-output arcs are whole cell arcs, which
a top derates itself.

A top's port budgets count from the register nearest the mean clock
arrival of the top's own registers. In the cluster's timing on the tile
views, the tiles' registers lie inside the views and are not counted; the
project's flat timing leaves them out of the mean in the same way.

The cluster's views stand in ``build/views/cluster/`` under the same names
with ``vmc_cluster`` in place of ``vmc_tile`` (``vmc_cluster.gds`` to
``vmc_cluster_shift.sdc``). The cluster's GDS holds the tiles' GDS merged
in. The kit ships no layout of the SRAM, so each ``fakeram7_256x32`` is an
empty cell in both GDS files. The kit's extraction rules hold one corner, so
the three SPEF files of a level carry the same extraction.

11. Open items
==============

The design is not signed off. In release-1.5, a new layout of both levels,
the tile's sign-off reads SIGNOFF PASS and the cluster's, on that tile's
views, passes every check but the LVS wells item, which stays open as a
tool row; flat timing of both levels passes in every mode. Rows that name
release-1.4 were not read again in release-1.5. The
open items are given in the following table. Timing figures are
sign-off's or the flat run's, with extracted parasitics. The project's own
wells check finds every well at a tap of its own level, so the LVS item
stands as a tool row.

=====================  ==================================================  ==========  ===============
Item                   Figure                                              Limit       Run
=====================  ==================================================  ==========  ===============
Cluster LVS wells      9,760 n-wells read without a tap, all inside the    tool row    release-1.4
                       tiles, whose taps the check does not look into
Views against flat     110 of 2,623 tile-to-spine endpoints under 50 ps    no more     release-1.4
                       of hold slack at FF read up to 3.4 ps more slack    slack than
                       on the tile's views than flat; flat passes          flat
Port registers, flat   6 of 13,670 outside 45 ps of the mean at SS,        45 ps       release-1.4
                       worst 50.1 ps early, lane-port head gates
Tile port budgets      the cluster exceeds 5,043 of 10,872 tile pin        budgets     release-1.4
                       budgets at SS and 4,860 of 10,861 at FF in func,    of the
                       all on inputs; every output budget holds            tile
Tile insertion         261.8 ps at SS                                      200 ps      release-1.5
Cluster latency        latest register 557.6 ps at SS, a tile register;    450 ps      release-1.5
                       spine registers up to 548.5 ps
=====================  ==================================================  ==========  ===============

In release-1.3 the cluster's DRC deck ran on 647 of its 3,234 windows and
the tile's on 69 of 342, drawn by sign-off; the other windows were not run. The ring_clk
means of the tiles differed by up to 89 ps at FF in release-1.1 (187.0 to 275.6 ps), which
the ring's 2.25 ns budgets absorb.
