=================================================================
cluster-route-10: tile views with the tile's derate in their arcs
=================================================================

1. Cause
========

release-1.1's flat timing of both final netlists read -13.6 ps of setup
at SS on ``lane_rsp_ready[2]`` into gen_tile[2]'s head gate
``u_lane_port.u_head_gate.u_gate_part16``, a path that the cluster's
sign-off on the tile's views passed. ``write_timing_model`` ignores
``set_timing_derate`` (cluster-route-8), so each setup and hold arc of the
views lacked the 5% derate of the tile's own data and clock paths behind
the pin.

Timed on tile-route-8's final database with the views' constraints and an
input delay of 0 ps, ``lane_rsp_ready`` gives 118.50 ps of setup at SS
(rise) without the derate, the view's own figure to the hundredth, and
142.65 ps with the tile's derates (constraints/vmc_tile_clocks.tcl); its
hold arc goes from 147.54 ps to 166.33 ps.

2. Change
=========

``flow/scripts/view_ocv.tcl``, sourced by the tile's view writer after
``write_timing_model`` and by the hand-off view writer of both levels,
times every input once without and once with the level's derates, checks
that the first timing gives every written arc to 0.01 ps (FLW-1007), and
adds the difference to each setup and hold arc. On a view with one setup
arc moved by 5 ps before the step, the step stops::

  [ERROR FLW-1007] view arc setup_rising rise of lane_rsp_ready on clk: 123.49625 in the view, 118.49634 from the pin's slack

On tile-route-8's database the three views came out as written before but
for the arcs (the step's first timing matched all 3,272 arcs of each)::

  [INFO FLW-1010] 3272 setup and hold arcs of the slow view take the tile's derates; largest addition 27.9 ps setup (lane_rd_valid), 24.6 ps hold (bist_valid)
  [INFO FLW-1010] 3272 setup and hold arcs of the fast view take the tile's derates; largest addition 18.1 ps setup (lane_release[1]), 16.0 ps hold (bist_valid)

The cluster's hand-off view of release-1.1 takes the same step (19,808
arcs; largest addition 51.9 ps of setup and 52.3 ps of hold on
``scan_in[20]``, whose path crosses a tile).

3. Timing on the new views
==========================

release-1.1's final cluster database, its extraction and the func SDC, in
one session with both corners, on the old and the new tile views:

==================================  ==============  ==============  ===========
Check                               Old views       New views       Flat timing
==================================  ==============  ==============  ===========
lane_rsp_ready[2] setup at SS       +27.0 ps        +2.8 ps         -13.6 ps
lane_rsp_ready[4] hold at FF        +2.7 ps         -11.2 ps        +4.9 ps
Hold endpoints under zero at FF     0               591             --
Setup endpoints under zero at SS    0               0               --
==================================  ==============  ==============  ===========

The new views move the cluster's timing toward flat timing by the tile's
derate: 24.2 ps of setup and 13.9 ps of hold on these pins. The 16 ps left
on each are the port budgets' reference, in opposite directions, as a
later reference gives: the cluster's own timing counts its input budgets
from the spine's mean register arrival, since sign-off's helper leaves
the tiles out as blocks, and flat timing from the mean over every
register, the tiles' included, which stood 11.4 ps later at SS
(release-1.1: tiles 7.6 ps after the spine at SS, 25.1 ps at FF).

4. ECO stage on the new views
=============================

release-1.1's routed database before its ECO stage, with the new views,
through ``make -C flow/cluster eco`` (12 threads)::

  [INFO FLW-0940] Extracted, before repair: setup WNS 11.4 ps, TNS 0.0 ps, hold WNS -23.4 ps
  [INFO RSZ-0046] Found 4742 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 7565 hold buffers.
  [INFO FLW-0946] 8 endpoints under zero hold slack
  [WARNING FLW-0947] gen_tile[4].u_tile/lane_rsp_ready: setup -1.1 ps with one more buffer, left at hold -13.1 ps
  [INFO FLW-0940] Mended, new nets estimated: setup WNS 11.6 ps, TNS 0.0 ps, hold WNS -13.1 ps

The same stage on the old views (release-1.1) started at -12.2 ps and
inserted 2,668 hold buffers. With the derate in the arcs, all eight
``lane_rsp_ready`` pins stay 5.3 to 13.1 ps short of hold at FF, since one
more strip buffer breaks setup on the head gate's path at SS: a strip
buffer delays every fanout of the pin, the head gates' enables (the tile's
longest path from a lane pin, with 75 ps of ICG setup at SS) as well as the
three gates to ``lane_rd_ready``. The run was stopped in detailed routing,
since its result would fail sign-off's hold on those pins.

5. Result
=========

- The views now carry the derate, and the cluster's timing on them sees
  what flat timing sees but for the budgets' reference.
- On them, ``lane_rsp_ready`` has no room for the cluster's hold repair.
  tile-route-12 gives the pin's short paths their hold inside the tile, at
  their own endpoints, and cluster-route-11 takes its views.
- The hold buffers of the lane strips rise with the derate, from 2,668 to
  7,565 in this stage: the lane inputs' hold arcs grew 13 to 16 ps at FF.
