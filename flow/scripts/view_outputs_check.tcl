# ----------------------------------------------------------------------------
# view_outputs_check.tcl
# A written view's clock-to-output arcs against the netlist behind it
# ----------------------------------------------------------------------------

# Run through the ORFS run target with the level's config.mk and one corner
# (CORNERS), with VIEW_CHECK_ODB, VIEW_CHECK_SPEF, VIEW_CHECK_SDC and
# VIEW_CHECK_LIB in the environment. It fails (FLW-1013) where an output's
# earliest arc in the view gives more than the netlist's early arrival, or
# its latest arc less than the late one, at any load of the arc's table.

source $::env(SCRIPTS_DIR)/util.tcl

if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 1020 "check a view with one corner loaded, not $::env(CORNERS)"
}
foreach name {VIEW_CHECK_ODB VIEW_CHECK_SPEF VIEW_CHECK_SDC VIEW_CHECK_LIB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    utl::error FLW 1021 "$name does not name a file"
  }
}
set view_corner $::env(CORNERS)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_CHECK_ODB)
proc view_parasitics {} {
  read_spef $::env(VIEW_CHECK_SPEF)
}
view_parasitics
read_sdc $::env(VIEW_CHECK_SDC)

set view_outputs_check_lib $::env(VIEW_CHECK_LIB)
source [file join [file dirname [file normalize [info script]]] view_outputs.tcl]
