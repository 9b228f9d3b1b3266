# ----------------------------------------------------------------------------
# cluster_place_repair.tcl
# Setup repair and timing report after placement
# ----------------------------------------------------------------------------

# ============================================================================
# Setup repair
# ============================================================================

# Clocks are still ideal, so hold waits for the tree. Buffer removal is off
# to keep one buffer on every port.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0 -skip_buffer_removal -verbose
source $::env(CLUSTER_SCRIPTS)/cluster_port_groups.tcl
join_port_groups

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

# Setup is worst at the slow corner, whose paths are reported
set report $::env(REPORTS_DIR)/3_cluster_place_timing.rpt
report_wns -max
report_tns -max
report_design_area

report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 20 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
