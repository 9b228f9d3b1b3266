=====================================================
tile-route-8: egress gates fed near, clk pin buffer
=====================================================

1. Run
======

The run took the RTL of commit f18819a and the flow of commit fa98bf3 from
release-1.0's placement: the databases up to ``3_place.odb`` were copied
from release-1.0, whose placement scripts are those of fa98bf3, and
``make -C flow/tile all`` ran from the clock tree on 8 threads. It reached
the final database and the views, and ``signoff run signoff/vmc_tile.toml
-j 4`` ran on it (section 4).

2. Changes against release-1.0
==============================

Raise source. The trim (``flow/tile/tile_clock_trim.tcl``) had fed the
buffer of the three egress gates at the south edge (``clkbuf_raise_1``)
from their leaf's own input net, 135 um north, whose wire extraction read
at 70.4 ps where the estimate read 39.6 ps, and their 29 registers stood
up to 59.0 ps after the mean at sign-off. The trim now tries the eight
tree nets above the leaves, in either tree, whose drivers stand nearest
the gates, and keeps the one that puts the gates' registers nearest the
mean by the estimate (FLW-0995, FLW-0994)::

  [INFO FLW-0995] clkbuf_raise_1 on clknet_port, driver 17.3 um away: registers -165.2 ps from the mean
  [INFO FLW-0995] clkbuf_raise_1 on clknet_2_1_0_clk_regs, driver 57.7 um away: registers -25.4 ps from the mean
  [INFO FLW-0995] clkbuf_raise_1 on clknet_4_4_0_clk_regs, driver 62.2 um away: registers +24.7 ps from the mean
  [INFO FLW-0995] clkbuf_raise_1 on clknet_4_5_0_clk_regs, driver 64.0 um away: registers +21.7 ps from the mean
  [INFO FLW-0995] clkbuf_raise_1 on clknet_4_6_0_clk_regs, driver 67.7 um away: registers +19.5 ps from the mean
  [INFO FLW-0995] clkbuf_raise_1 on clknet_4_1_0_clk_regs, driver 74.6 um away: registers +25.6 ps from the mean
  [INFO FLW-0995] clkbuf_raise_1 on clknet_1_0_0_clk_regs, driver 77.6 um away: registers -51.5 ps from the mean
  [INFO FLW-0995] clkbuf_raise_1 on clknet_2_0_0_clk_regs, driver 84.8 um away: registers -13.0 ps from the mean
  [INFO FLW-0994] clkbuf_raise_1 fed from clknet_2_0_0_clk_regs, registers -13.0 ps from the mean

Clock pin buffer. A BUFx24 beside the clk pin (``clkbuf_port``) took the
port's four loads, the two tree roots and the two SRAM row buffers at the
core's centre, since in release-1.0 the SDC's BUFx4 reached them at 79 ps
at SS. Section 3 shows that it gained almost nothing at SS and costs the
views 33.5 ps of insertion. It was taken out for tile-route-9 (commit
486692b), which did not finish (runs/tile-route-9.rst), and put back
(commit e7f5f93), so that the committed flow is that of this run, which
signs off.

Strap step. The step that moves each tree buffer over an M5 strap pair
whose rails carry vias now also tries the rows above and below (commit
56436a8)::

  [INFO FLW-0961] 295 of 296 clock tree buffers moved over a strap pair, 1.4 um on average, 11 of them into the next row; 1 with no pair within 6.0 um

3. Flow
=======

=================================  ====================  ====================
Figure                             release-1.0           tile-route-8
=================================  ====================  ====================
Mean register arrival, SS / FF     274.3 / 189.8 ps      254.1 / 189.5 ps
(flow estimate after the tree)
Port registers from the mean       23.4 ps               28.3 ps SS, 29.2 FF
(flow estimate)
Hold buffers after the tree        4,191 (4.24%)         3,911 (3.97%)
Setup WNS, global route            +39.8 ps              +41.8 ps
Hold WNS, global route             +10.0 ps              +9.8 ps
Global route overflow              0                     0
Router markers by pass             18,072, 2,004,        18,515, 2,393,
                                   1,389, 35, 1, 0       1,486, 32, 3, 3, 0
Detailed routing time              30 min, 10 threads    36 min, 8 threads
Routed wire length                 480,036 um            476,276 um
ECO stage, extracted               setup +48.7 ps,       setup +49.7 ps,
                                   hold -6.5 ps          hold -7.4 ps
ECO stage, cells added             124                   157, 1,387 nets
                                                         routed again
Final report                       --                    setup +48.6 ps,
                                                         hold +9.6 ps
Views' insertion (slow view)       217.6 ps              251.1 ps
=================================  ====================  ====================

Clock arrivals with the extraction of the routed database (before the ECO
stage, ``5_2_route_eco.spef``), read by the flow's clock report on that
database::

  [INFO FLW-0992] slow  all       10044 pins  mean  261.1  min  237.7  max  294.1  spread  56.4 ps
  [INFO FLW-0992] slow  mean 261.1 ps, 900 port registers, largest offset from it 23.4 ps
  [INFO FLW-0992] fast  all       10044 pins  mean  197.2  min  177.2  max  229.0  spread  51.8 ps
  [INFO FLW-0992] fast  mean 197.2 ps, 900 port registers, largest offset from it 21.2 ps

The egress registers behind the raised gates stand 18.5 to 23.4 ps before
the mean at SS (``u_gate`` -19.5 to -20.7, ``u_gate_part1`` -18.5 to
-20.0, ``u_gate_part2`` -23.1 to -23.4 ps), where release-1.0 put them
up to 59.0 ps after it; the four behind ``u_gate_part3`` and
``u_gate_part4``, which the trim left on their leaf, stand 3.8 and 3.1 ps
after it (release-1.0: up to 54 ps after, while the raise buffer shared
their leaf's input net).

The clock pin buffer. Extracted, at SS, on the same database::

  clkbuf_port/A        6.3 ps
  clkbuf_port/Y       31.3 ps
  clkbuf_0_clk/A      80.0 ps   (release-1.0, without the buffer: 79.0 ps)
  clkbuf_0_clk/Y     121.3 ps

The 88 um wire from the buffer to the roots takes 49 ps, so the roots'
inputs are reached as late as behind the SDC's BUFx4, and the mean
register arrival falls only from 263.3 to 261.1 ps. Read without a
driving cell, as the views are, the buffer's own stage is added: the
slow view's insertion grew from 217.6 to 251.1 ps, which the cluster's
tree has to match.

4. Sign-off
===========

The first sign-off on the final databases read FAIL on the two pending rows
alone, ir and clocks, under which nothing failed any more ("nothing fails
under the pending row vmc_tile:ir: remove the row", and the same for
clocks). With both rows removed (commit fe47063), ``signoff run
signoff/vmc_tile.toml -j 4`` ran again on the same databases::

  SIGNOFF PASS vmc_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

===========  ==============================  ==============================
Check        release-1.0                     tile-route-8
===========  ==============================  ==============================
ir           VDD 0.752%, VSS 1.211% at       VDD 0.633% at
             clkbuf_4_6_0_clk_regs           clkbuf_leaf_33_clk_regs, VSS
                                             0.443% at clkbuf_2_0_0_clk
clocks       slew 39.9 ps at TT; port skew   slew 42.3 ps at TT; port skew
             59.0 ps at SS on 33 of 1,953    23.3 ps at SS (egr_data[12],
             port registers                  early), 20.5 at TT, 21.2 at FF;
                                             none of 1,953 over 45.2 ps
slack        setup +48.8 ps, hold +9.4 ps    setup +50.0 ps at SS
                                             (lane_rsp_ready into the head
                                             gate), hold +9.6 ps at FF
electrical   passes, worst slew 0.262 ns     passes, worst slew 0.297 ns
power        194.5 mW                        194.4 mW at TT, workload
drc          no marker, 69 of 342 windows    no marker, 69 of 342 windows
mean clk     263.3 ps at SS                  261.2 ps at SS
arrival
===========  ==============================  ==============================

Every other check passes as in release-1.0: lock, design, bench, coverage,
mutants (the one survivor, mutant 26), gatesim (24 of 24: the 12 bench
runs on the synthesized and on the final netlist, each from three random
states and all ones), size, equiv, rtl, structure, crossings, placement,
macros, grid, routing, lvs (wells, ports, shorts and opens), corners,
parasitics, sdc, constrained, exceptions, goals (die 32,577 um2 against
34,000) and record (every figure within 2% of runs/signoff.csv).

5. Open
=======

- Tile insertion: the mean register arrival is 261.2 ps at SS against the
  specification's 200 ps cap. Of it, the roots' inputs take 80.0 ps
  (the port, the buffer beside it and the 88 um wire from the south-edge
  pin to the core's centre, 49 ps of it in that wire), and the two trees
  four and five buffer stages more, about 30 ps a stage.
- The four egress registers behind ``u_gate_part3`` and ``u_gate_part4``
  hang on a leaf that takes its input over 134 um from
  ``clkbuf_2_2_0_clk``; they stand 3.8 ps after the mean here, and 42.9 ps
  after it in tile-route-9, whose wire took twice as long on the same
  routed length. The trim does not yet feed such far leaves from a nearer
  net.
