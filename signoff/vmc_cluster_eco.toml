# -----------------------------------------------------------------------------
# vmc_cluster_eco.toml
# Sign-off configuration of the cluster after an ECO on its routed database
# -----------------------------------------------------------------------------

# The cluster's own configuration and limits, unchanged, and the frozen
# table of the ECO. The start database is the routed cluster that the ECO
# began from (results/5_2_route.odb, before fill), copied by make
# cluster-eco-start; the ECO stage adds and resizes buffers, legalizes them
# with every other cell locked, and routes every net again on its global
# route, so wires and fill are not held.
include = ["signoff/vmc_cluster.toml"]
name    = "vmc_cluster"

[frozen]
start  = "build/eco/vmc_cluster_start.odb"
keep   = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "ECO hold repair on the routed cluster with the tile views' early clock-to-output arcs"
