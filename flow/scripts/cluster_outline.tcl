# ----------------------------------------------------------------------------
# cluster_outline.tcl
# Cluster die and core from the tile's size
# ----------------------------------------------------------------------------

set db  [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

set tile [$db findMaster vmc_tile]
if {$tile eq "NULL"} {
  utl::error FLW 951 "No vmc_tile view is loaded."
}
set tile_width  [expr {double([$tile getWidth])  / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth])  / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Two rows of tiles, so half the tiles stand in each row
set tiles 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "vmc_tile"} {
    incr tiles
  }
}
if {$tiles != 8 && $tiles != 6} {
  utl::error FLW 953 "Found $tiles tiles, expected 8 or 6."
}
set columns [expr {$tiles / 2}]

# Columns of tiles with their channels and an edge channel at each end, two
# rows around the spine with a lane strip at the north and south edges. The
# width is a multiple of 0.432 um, which is both a site and an M5 track
# pitch multiple.
set width  [expr {2 * $::env(CLUSTER_EDGE) + $columns * $tile_width + ($columns - 1) * $::env(CLUSTER_CHANNEL)}]
set width  [expr {ceil($width / 0.432) * 0.432}]
set height [expr {2 * $::env(CLUSTER_STRIP) + 2 * $tile_height + $::env(CLUSTER_SPINE)}]
set height [expr {ceil($height / $row_height) * $row_height}]

# A margin of two rows keeps cells off the pins at the die edge
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$width - $margin_x}] [expr {$height - $margin_y}]]

utl::info FLW 952 [format "Tile %.3f x %.3f um, die %.3f x %.3f um." \
  $tile_width $tile_height $width $height]
