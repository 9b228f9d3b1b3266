# -----------------------------------------------------------------------------
# tile_route_eco.tcl
# Clock port nets rerouted on a routed tile
# -----------------------------------------------------------------------------

# For a database routed before tile_route_rules.tcl ran ahead of detailed
# routing: the port nets lose the rule, their wires are removed, and the
# router runs again from the routed database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

source $::env(TILE_FLOW)/tile_route_rules.tcl
foreach net $port_clock_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
