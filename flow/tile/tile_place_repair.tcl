# -----------------------------------------------------------------------------
# tile_place_repair.tcl
# Setup repair after detailed placement, and the placed timing
# -----------------------------------------------------------------------------

# Hold waits for the clock tree: with ideal clocks it would buffer the SRAM
# inputs that the tree is meant to cover by clocking the SRAMs early.
estimate_parasitics -placement

# Scan enable tree
# Every mode holds scan_en by case analysis, so the flow's design repair left
# its 9,000 loads on the port. It is freed for one repair to get a buffer
# tree, and held at its functional value again.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
utl::info FLW 951 "placement violations [check_placement -verbose]"
estimate_parasitics -placement

# Every cell on its rows now reaches the grid through its rails.
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# -----------------------------------------------------------------------------
# Placed timing at the slow corner
# -----------------------------------------------------------------------------

set report $::env(REPORTS_DIR)/tile_placed_timing.rpt
file delete $report
foreach command {
  {report_worst_slack -max -digits 1}
  {report_tns -digits 1}
  {report_worst_slack -min -digits 1}
  {report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1}
} {
  tee -append -file $report $command
}

set report $::env(REPORTS_DIR)/tile_placed_endpoints.rpt
file delete $report
tee -quiet -file $report {report_checks -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 -format end -digits 1}
