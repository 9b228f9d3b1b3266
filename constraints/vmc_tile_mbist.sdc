# -----------------------------------------------------------------------------
# vmc_tile_mbist.sdc
# Tile constraints, MBIST mode
# -----------------------------------------------------------------------------

set clk_period  904.2
set ring_period 5000
set scan_budget 300

source constraints/vmc_tile_clocks.tcl

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan shift is off while MBIST runs.
set_case_analysis 0 [get_ports scan_en]
# Test mode is held low outside scan.
set_case_analysis 0 [get_ports test_mode]

# MBIST owns the SRAMs. The case goes on the registers that carry
# bist_active inside the tile, the boundary register and its copies for the
# slice rows, because the boundary register would stop a case on the port.
set bist_active_registers [get_cells {command_active* row_active*}]
foreach register $bist_active_registers {
  set output [get_pins -of_objects $register -filter "direction == output"]
  if {[get_property $output lib_pin_name] eq "QN"} {
    # The flop keeps bist_active on its inverting output.
    set_case_analysis 0 $output
  } else {
    # The flop keeps bist_active on its true output.
    set_case_analysis 1 $output
  }
}

source constraints/vmc_tile_interface.tcl
