# ----------------------------------------------------------------------------
# cluster_pre_grt.tcl
# Port strips kept through the repair at global routing
# ----------------------------------------------------------------------------

# The flow legalizes straight after its repair at global routing, with no
# hook in between, and 452 new hold buffers in the lane strips found no
# site there outside their group (cluster-route-5). The legalizer is
# wrapped so that new buffers join the port groups first.
source $::env(CLUSTER_SCRIPTS)/cluster_port_groups.tcl
if {[info commands ::stock_detailed_placement] eq ""} {
  rename ::detailed_placement ::stock_detailed_placement
  proc ::detailed_placement {args} {
    join_port_groups
    ::stock_detailed_placement {*}$args
  }
}
