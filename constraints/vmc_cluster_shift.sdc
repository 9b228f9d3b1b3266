# ----------------------------------------------------------------------------
# vmc_cluster_shift.sdc
# Cluster constraints, scan shift mode
# ----------------------------------------------------------------------------

# The chip's clock controller drives the 200 MHz shift clock into both clock
# ports, so clk runs at 5 ns here.
set clk_period  5000
set scan_enable 1
set test_enable 1

# Half the shift period outside the cluster, half inside
set scan_budget 2500

source constraints/vmc_cluster_common.sdc
