# -----------------------------------------------------------------------------
# vmc_tile_shift.sdc
# Tile constraints, scan shift mode
# -----------------------------------------------------------------------------

# The chip's clock controller drives the 200 MHz shift clock into both ports.
set clk_period  5000
set ring_period 5000
set scan_budget 2250

source constraints/vmc_tile_clocks.tcl

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Every scan flop shifts, and every clock gate is open through its test enable.
set_case_analysis 1 [get_ports scan_en]
# Test mode is held high during all scan operation.
set_case_analysis 1 [get_ports test_mode]

source constraints/vmc_tile_interface.tcl
