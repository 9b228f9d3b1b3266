# -----------------------------------------------------------------------------
# vmc_tile_func.sdc
# Tile constraints, functional mode
# -----------------------------------------------------------------------------

set clk_period  904.2
set ring_period 5000
set scan_budget 300

source constraints/vmc_tile_clocks.tcl

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is held low outside scan.
set_case_analysis 0 [get_ports test_mode]

# The registered bist_active is left free: MBIST starts while lanes run, so
# its paths are timed at the core clock here.

source constraints/vmc_tile_interface.tcl
