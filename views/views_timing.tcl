# -----------------------------------------------------------------------------
# views_timing.tcl
# Liberty timing model of one level, one corner
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

# A session with several corners loaded gave every model the slow
# clock-to-output, so each session loads one corner only.
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 1001 "Write the timing models one corner a session, not $::env(CORNERS)."
}
set view_corner $::env(CORNERS)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)

# The flow extracts once, with the platform's single RCX corner, so every
# corner reads the same SPEF.
proc view_parasitics {} {
  read_spef $::env(VIEWS_SPEF)
}
view_parasitics
read_sdc $::env(VIEWS_SDC)

set view_lib $::env(VIEWS_OUTPUT)
write_timing_model -scene $view_corner -library_name $::env(DESIGN_NAME)_$view_corner \
  -cell_name $::env(DESIGN_NAME) $view_lib
# write_timing_model leaves the level's own derates out of its setup and
# hold arcs; they are added here, as in the tile's flow.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow scripts view_ocv.tcl]
# write_timing_model gives each clock-to-output arc the late arrival alone;
# the early one is added here, as in the tile's flow.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow scripts view_outputs.tcl]
utl::info FLW 1002 "Timing model of $::env(DESIGN_NAME) at the $view_corner corner written."
