# -----------------------------------------------------------------------------
# tile_eco_repair.tcl
# Scan enable and hold repaired on a routed tile
# -----------------------------------------------------------------------------

# For a database routed before tile_cts_finish.tcl repaired the scan enable
# of the cloned clock gates (tile-route-5): scan_en gets its buffer tree to
# the clones' SE pins, one scan input gets a hold buffer, and only the nets
# whose pins were added, moved or resized are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
estimate_parasitics -placement

# Scan enable
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]

# Hold
# Sign-off read one scan input 4.2 ps short at FF with extracted
# parasitics, and that input alone gets a buffer. A hold repair on the
# placement estimate of this routed database saw 2,287 false misses of up
# to 77 ps and was not kept.
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -buffer_name eco_hold_0 \
  -load_pins [get_pins {u_lane_port.gen_entry[2].data[336]$_DFF_P_/SI}]

detailed_placement
check_placement -verbose
global_connect

# Nets to route again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set changed [$net getName] $net
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 976 "[dict size $changed] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_repair_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
