# ----------------------------------------------------------------------------
# vmc_cluster_mbist.sdc
# Cluster constraints, MBIST at the core clock
# ----------------------------------------------------------------------------

set clk_period  904.2
set scan_enable 0
set test_enable 0

# Scan ports carry nothing during MBIST, so their wires to the west edge
# keep the whole period.
set scan_budget 0

source constraints/vmc_cluster_common.sdc

# MBIST mode is set by the registered bist_active inside each tile. The tile
# is a hardened block here, timed by its views, so that register can't be
# named at this level and no case analysis is set on it; the tile's own mbist
# constraints hold it. At the cluster the controller and its command bus run
# at the core clock in every mode, so this mode times what func times.
