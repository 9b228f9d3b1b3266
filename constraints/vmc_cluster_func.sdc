# ----------------------------------------------------------------------------
# vmc_cluster_func.sdc
# Cluster constraints, functional mode
# ----------------------------------------------------------------------------

set clk_period  904.2
set scan_enable 0
set test_enable 0

# The scan flops' SI arcs stay timed with scan_en low, so the chain ports
# take the same spine hop budget as the tile's own.
set scan_budget 300

source constraints/vmc_cluster_common.sdc
