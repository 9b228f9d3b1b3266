# -----------------------------------------------------------------------------
# tile_outline.tcl
# Tile outline from the synthesized cell area
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width  [expr {double([$site getWidth])  / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

proc master_area {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# -----------------------------------------------------------------------------
# Measured area
# -----------------------------------------------------------------------------

# Flops count at the size of their scan twin, which replaces them right after
# the floorplan.
set cell_area  0.0
set macro_area 0.0
set sram_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] ne "fakeram7_256x32"} {
      utl::error FLW 901 "unexpected macro [$inst getName] of [$master getName]"
    }
    set macro_area [expr {$macro_area + [master_area $master $dbu]}]
    incr sram_count
    continue
  }
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge size flavor]} {
    set master [$db findMaster SDF${edge}x${size}_${flavor}]
  }
  set cell_area [expr {$cell_area + [master_area $master $dbu]}]
}
if {$sram_count != 32} {
  utl::error FLW 902 "expected 32 SRAMs, found $sram_count"
}

set sram_master [$db findMaster fakeram7_256x32]

# -----------------------------------------------------------------------------
# Width: eight bank slices, flush with the west and east core edges
# -----------------------------------------------------------------------------

# A slice is buffer A, the pin channel and buffer B, each on whole sites.
set sram_width    [expr {double([$sram_master getWidth])  / $dbu}]
set sram_height   [expr {double([$sram_master getHeight]) / $dbu}]
set sram_sites    [expr {int(ceil($sram_width / $site_width - 1e-6))}]
set channel_sites 100
set slice_sites   [expr {2 * $sram_sites + $channel_sites}]
set core_width    [expr {8 * $slice_sites * $site_width}]

# -----------------------------------------------------------------------------
# Height: the target utilization, with room for the bands at least
# -----------------------------------------------------------------------------

# Taps stand at both ends of every row piece and every 25 um along it: about
# 2 + width / 25 a row outside the SRAM rows and 16 a row beside them.
set tap_area    [master_area [$db findMaster $::env(TAP_CELL_NAME)] $dbu]
set utilization [expr {$::env(TILE_UTILIZATION) / 100.0}]
set core_height [expr {($cell_area + $macro_area) / $utilization / $core_width}]
set rows        [expr {$core_height / $row_height}]
set sram_rows   [expr {2 * $sram_height / $row_height}]
set tap_count   [expr {($rows - $sram_rows) * (2 + $core_width / 25.0) + $sram_rows * 16}]
set core_height [expr {($cell_area + $macro_area + $tap_count * $tap_area) / $utilization / $core_width}]

# South band 15 um, channel between the SRAM rows 10 um, north band 20 um
set minimum_height [expr {15 + $sram_height + 10 + $sram_height + 20}]
if {$core_height < $minimum_height} {
  utl::warn FLW 903 "cell area fills less than [format %.0f [expr {100 * $utilization}]]% of the smallest outline"
  set core_height $minimum_height
}
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# -----------------------------------------------------------------------------
# Die and core
# -----------------------------------------------------------------------------

# A margin of four rows keeps the M5 straps clear of the pins on the north
# and south edges.
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

utl::info FLW 904 [format "cells %.1f um2 (scan flops counted), macros %.1f um2, taps about %.0f" \
  $cell_area $macro_area $tap_count]
utl::info FLW 905 [format "core %.3f x %.3f um at %.1f%% utilization" \
  $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area + $tap_count * $tap_area) / ($core_width * $core_height)}]]
