# ----------------------------------------------------------------------------
# vmc_cluster_mbist.sdc
# Cluster constraints, MBIST at the core clock
# ----------------------------------------------------------------------------

set clk_period  904.2
set scan_enable 0
set test_enable 0

# The scan flops' SI arcs stay timed with scan_en low, so the chain ports
# take the same spine hop budget as the tile's own.
set scan_budget 300

source constraints/vmc_cluster_common.sdc

# MBIST mode is set by the registered bist_active inside each tile. The tile
# is a hardened block here, timed by its views, so that register can't be
# named at this level and no case analysis is set on it; the tile's own mbist
# constraints hold it. At the cluster the controller and its command bus run
# at the core clock in every mode, so this mode times what func times.
