# -----------------------------------------------------------------------------
# tile_global_place.tcl
# After global placement: scan chains, then the flow's checks
# -----------------------------------------------------------------------------

source $::env(TILE_FLOW)/tile_scan_stitch.tcl
source $::env(TILE_FLOW)/tile_place_checks.tcl
