# ----------------------------------------------------------------------------
# vmc_cluster_func.sdc
# Cluster constraints, functional mode
# ----------------------------------------------------------------------------

set clk_period  904.2
set scan_enable 0
set test_enable 0

# Scan ports carry nothing in functional operation, so their wires to the
# west edge keep the whole period.
set scan_budget 0

source constraints/vmc_cluster_common.sdc
