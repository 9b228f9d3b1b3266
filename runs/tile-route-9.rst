=========================================
tile-route-9: without the clk pin buffer
=========================================

1. Run
======

The run took the RTL of commit f18819a and the flow of commit 486692b,
which differs from tile-route-8's only in leaving out the BUFx24 beside the
clk pin, from release-1.0's placement, with ``make -C flow/tile all`` on 8
threads beside tile-route-8's sign-off. It stopped in the router of its
ECO stage, and no sign-off ran on it.

2. Results
==========

The tree step gave the same choices as tile-route-8: ``clkbuf_raise_1`` fed
from ``clknet_2_0_0_clk_regs`` (-13.0 ps from the mean by the estimate).
Global routing had no overflow; detailed routing reached no violation.
The ECO stage extracted the routed database::

  [INFO FLW-0940] Extracted, before repair: setup WNS 51.9 ps, TNS 0.0 ps, hold WNS -3.6 ps
  [INFO FLW-0940] Repaired, changed nets estimated: setup WNS 51.9 ps, TNS 0.0 ps, hold WNS 10.0 ps
  [INFO FLW-0941] 152 cells added, 1378 nets to route again

Its router then stopped in its third pass on a pin of a net that the stage
had not touched::

  [ERROR DRT-1231] Pin u_read_net.middle\[166\]$_DFF_P_/SE does not have access point

This is the stop that the cluster's ECO stage avoids by routing every net
again (``ECO_REROUTE_ALL``); the tile's stage routes only the changed nets
and their neighbours', and met no such stop in release-1.0 or tile-route-8.

Clock arrivals read by the flow's clock report on the routed database with
that extraction, before the repair::

  [INFO FLW-0992] slow  all       10044 pins  mean  264.9  min  239.2  max  307.8  spread  68.6 ps
  [INFO FLW-0992] slow  mean 264.9 ps, 900 port registers, largest offset from it 42.9 ps
  [INFO FLW-0992] fast  mean 185.8 ps, 900 port registers, largest offset from it 43.0 ps

The largest offset is at the four egress registers behind
``u_gate_part3`` and ``u_gate_part4``, 42.9 ps after the mean against the
45.2 ps window (3.8 ps in tile-route-8). Their leaf, ``clkbuf_leaf_31_clk``
at the south edge, takes its input from ``clkbuf_2_2_0_clk`` 134 um north:
with the net routed at 218 um on M5 and 56 um on M6 (tile-route-8: 213 and
40 um), the wire from the driver to the leaf took 65.1 ps at SS (late),
against 30.7 ps in tile-route-8, so the branch's delay follows where the
router branches the net off, not its length.

3. Outcome
==========

The flow went back to tile-route-8's (commit e7f5f93), whose run signs off,
and the cluster was built on tile-route-8's views. The far leaf needs a
nearer input in the trim, and the tile's ECO stage may need to route every
net again, as the cluster's does, before another tile run.
