=============================================================
tile-route-7: raise buffer for the egress gates, strap moves
=============================================================

1. Run
======

The run took the RTL of commit f18819a (as tile-route-6) and the flow of
commit db2c95a from synthesis with ``make -C flow/tile all`` on 6 threads.
It reached the ECO stage's router; the machine was then replaced, and the
run's databases and logs were lost with it, so no sign-off was run on it.
The figures below were noted from the flow's logs while it ran; the logs
themselves are not kept.
The release run (runs/release-1.0.rst) takes the same flow from a clean
checkout on 10 threads.

2. Causes taken from tile-route-6
=================================

Egress gates. The trim after the tree had raised the five egress gate
clones onto the level-2 net ``clknet_2_3_0_clk``, 118 um from its driver,
since they stood more than 20 ps after the mean on their leaf. Their old
leaf buffer ``clkbuf_leaf_32_clk`` kept only the tree builder's dummy
load. At the far end of the level-2 net their ``CLK`` pins saw up to
0.347 ns of slew (FF), and the registers behind them stood 49.1 ps after
the mean at FF. The trim (``flow/tile/tile_clock_trim.tcl``) now gives
gates that it raises from one leaf a buffer of their own, placed among
them and driven from the level above (``clkbuf_raise_N``, FLW-0998).

IR drop. Sign-off of tile-route-6 read its worst drops at clock buffers:
VSS 8.58 mV at ``clkbuf_4_6_0_clk_regs`` on the row under an SRAM, where
the M5 strap over the SRAM has no via down to the rails (the SRAM's halo),
and VDD 7.16 mV at ``clkbuf_2_0_0_clk``, 3.5 um from the nearest strap
pair. Only one VDD and eight VSS instances read above 7.0 mV. A new step
after the trim (``flow/tile/tile_clock_straps.tcl``) moves each tree
buffer, where a legal site is free within a few um, under an M5 strap
pair whose rails are via-connected, so that the largest clock currents
draw from a via stack rather than along 18 nm rails (FLW-0961).

3. Results
==========

Clock tree (the flow's figures after the tree, estimated parasitics): the
trim gave one raise buffer (FLW-0998), ``clkbuf_raise_1``, which drives
the three egress gates that it raised (``u_gate``, ``u_gate_part1`` and
``u_gate_part2`` of the egress buffer, at the south edge), and delayed two
(``clkbuf_trim_1`` and ``clkbuf_trim_2``, on egress parts 6 and 5). The
strap step moved 289 of the 295 tree buffers over a strap pair, 1.4 um on
average (FLW-0961).

===============================  ==================  ==================
Figure                           tile-route-6        tile-route-7
===============================  ==================  ==================
Mean register arrival, SS / FF   273.5 ps / --       274.3 / 189.8 ps
Register spread, SS / FF         61.6 ps / --        46.4 / 43.5 ps
Port registers from the mean     37.6 ps             23.4 ps at SS and FF
Setup WNS after the tree         --                  +56.6 ps
Hold WNS after the tree          --                  +9.9 ps
Hold buffers after the tree      4,207               4,191 (4.24%)
Setup WNS, global route          +52.8 ps            +39.8 ps
Hold WNS, global route           +10.0 ps            +10.0 ps
Global route overflow            0                   0
Global route wire length         557,801 um          561,672 um
Router markers after pass 0      17,669              18,072
Router markers at the end        0 (pass 6)          0 (pass 5)
Detailed routing time            32 min, 8 threads   59 min, 6 threads
Routed wire length               476,890 um          480,036 um
===============================  ==================  ==================

The router's passes went as follows::

  pass   0      1      2      3      4      5
  viol.  18072  2004   1389   35     1      0

``scan_in[31]`` now reaches its first flop through its own port buffer
(``scan_in_31_buffer``).

ECO stage: the V1 scan found one routed cut under the 23 nm corner
spacing; extracted, before repair, setup WNS was +48.7 ps and hold WNS
-6.5 ps (FLW-0940); the repair left hold at +10.0 ps with 124 cells added
and 1,104 nets to route again (FLW-0941). The stage's router was running
when the machine was replaced.

4. Open
=======

- None of the run's fixes was judged by sign-off: the port skew at FF, the
  egress gate pins' slew and the IR drop at the tree's buffers are judged
  in the release run.
- Insertion at SS stays about 274 ps against the 200 ps cap (flow
  estimate), as in tile-route-6.
