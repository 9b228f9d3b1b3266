=================================================================
cluster-route-11: ECO stage on tile-route-12's second try's views
=================================================================

The run took release-1.1's routed cluster before its ECO stage, as
cluster-route-10 did, and ran ``make -C flow/cluster eco final`` (12
threads) on the views of tile-route-12's try (b), where the short paths
behind ``lane_rsp_ready`` take their hold inside the tile. It was stopped
in detailed routing, once the repair had shown the result::

  [INFO FLW-0940] Extracted, before repair: setup WNS -2.9 ps, TNS -4.8 ps, hold WNS -13.9 ps
  [INFO RSZ-0032] Inserted 7497 hold buffers.
  [INFO FLW-0946] 7 endpoints under zero hold slack
  [WARNING FLW-0947] gen_tile[7].u_tile/lane_rd_valid: setup 6.2 ps with one more buffer, left at hold -10.2 ps
  [INFO FLW-0948] gen_tile[0].u_tile/lane_rd_valid: hold -11.1 ps to -11.5 ps with 0 buffers (-11.5 ps by trial)
  [INFO FLW-0948] gen_tile[4].u_tile/lane_rsp_ready: hold -1.0 ps to 9.3 ps with 1 buffers (9.3 ps by trial)
  [INFO FLW-0940] Mended, new nets estimated: setup WNS 11.1 ps, TNS 0.0 ps, hold WNS -11.5 ps

Every ``lane_rsp_ready`` pin closed, the worst with one mend buffer
(against 5.3 to 13.1 ps short in cluster-route-10). Six ``lane_rd_valid``
pins stayed 1.4 to 11.5 ps short for the same reason: that pin's setup
and hold arcs sum to 290 ps over SS and FF, the largest of the tile's clk
pins. tile-route-12's try (c) takes both pins, and cluster-route-12 its
views.
