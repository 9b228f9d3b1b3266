# -----------------------------------------------------------------------------
# tile_views.tcl
# Tile abstract and timing view, one corner
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

# With several corners loaded, every view got the slow clock-to-output, so a
# session writes one corner only.
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 971 "write the tile views one corner a session, not $::env(CORNERS)"
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
set view_corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/6_final.odb
proc view_parasitics {} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
}
view_parasitics
read_sdc $::env(TILE_ROOT)/constraints/vmc_tile_views.sdc

file mkdir $::env(TILE_VIEWS)
set view_lib $::env(TILE_VIEWS)/vmc_tile_$view_corner.lib
write_timing_model -library_name vmc_tile_$view_corner -cell_name vmc_tile $view_lib
if {$view_corner eq "slow"} {
  source $::env(TILE_ROOT)/flow/scripts/tile_supply_pins.tcl
  write_abstract_lef -bloat_occupied_layers $::env(TILE_VIEWS)/vmc_tile.lef
}
if {$view_corner in {slow fast}} {
  source $::env(TILE_ROOT)/flow/scripts/tile_insertion.tcl
}
# Last, since it times the inputs from input delays of its own
source $::env(TILE_ROOT)/flow/scripts/view_ocv.tcl
# Early and late clock-to-output arcs, measured at each load
source $::env(TILE_ROOT)/flow/scripts/view_outputs.tcl
utl::info FLW 972 "tile views of the $view_corner corner written"
