# ----------------------------------------------------------------------------
# cluster_tile_views.tcl
# Provisional tile abstract and timing view, one corner
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

# With several corners loaded, every view got the slow clock-to-output, so
# each session writes one corner only.
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 941 "Write the tile views one corner a session, not $::env(CORNERS)."
}
set view_corner $::env(CORNERS)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TILE_ODB)

# ============================================================================
# Constraints
# ============================================================================

# The tile's clocks and functional mode, without its drivers, loads and
# derates. write_timing_model counts an input's driving cell into every arc,
# and the cluster puts its own derates on the tile.
create_clock -name clk      -period 904.2 [get_ports clk]
create_clock -name ring_clk -period 5000  [get_ports ring_clk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The model's clock tree path is always the propagated latency, so the arcs
# must count it too. With an ideal clock here, the unbuffered clock gates
# gave 1.5 ns of latency and arcs without it, and the cluster read the tile's
# outputs 875 ps before the clock edge.
set_propagated_clock [all_clocks]

# Clock wires at M5's resistance, as the tile's own tree step estimates
# them. The estimate follows the propagated clocks, since it takes clock
# nets as signal nets before them: the tile's registers then stood 115 ps
# behind its clk pin at SS, against 206 ps (tile-route-5 tree).
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
proc view_parasitics {} {
  estimate_parasitics -placement
}
view_parasitics

# ============================================================================
# Views
# ============================================================================

file mkdir $::env(TILE_VIEWS)
set view_lib $::env(TILE_VIEWS)/vmc_tile_$view_corner.lib
write_timing_model -scene $view_corner -library_name vmc_tile_$view_corner -cell_name vmc_tile $view_lib
# Early and late clock-to-output arcs, measured at each load, as in the
# routed tile's views
source $::env(TILE_ROOT)/flow/scripts/view_outputs.tcl
if {$view_corner eq "slow"} {
  source $::env(TILE_ROOT)/flow/scripts/tile_supply_pins.tcl
  write_abstract_lef -bloat_occupied_layers $::env(TILE_VIEWS)/vmc_tile.lef
  # A placed tile has no tree yet, so its insertion is left unwritten, and
  # the cluster's tree step stops without it.
  file delete [file join $::env(TILE_VIEWS) vmc_tile_insertion.txt]
  if {[string match 4_* [file tail $::env(TILE_ODB)]]} {
    source $::env(TILE_ROOT)/flow/scripts/tile_insertion.tcl
  }
}
utl::info FLW 942 "Tile views of corner $view_corner written from $::env(TILE_ODB)."
