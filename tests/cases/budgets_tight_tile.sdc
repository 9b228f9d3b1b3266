# -----------------------------------------------------------------------------
# budgets_tight_tile.sdc
# Bad input of the tile budget check: lane input budgets cut to 100 ps
# -----------------------------------------------------------------------------

# The tile's functional constraints, then a lane input budget that the
# cluster's strip buffers and wires cannot meet. The check must fail on the
# lane inputs.
source constraints/vmc_tile_func.sdc
set_input_delay -clock clk -max 100 [get_ports lane_* -filter "direction == input"]
