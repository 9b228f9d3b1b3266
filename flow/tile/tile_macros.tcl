# -----------------------------------------------------------------------------
# tile_macros.tcl
# SRAM placement in two rows of eight bank slices
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set site  [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc snap_up {value grid} {
  return [expr {int(ceil(double($value) / $grid)) * $grid}]
}

# -----------------------------------------------------------------------------
# SRAMs by bank and buffer
# -----------------------------------------------------------------------------

# Bank b sits in row b[3] (row 0 on the south) and column b[2:0] from the
# west. Buffer A is mirrored so that both pin edges face the slice channel.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
  if {![regexp {gen_bank\\?\[(\d+)\\?\]\..*sram_([ab])\.} [$inst getName] -> bank buffer]} {
    utl::error FLW 911 "SRAM [$inst getName] is not a bank buffer"
  }
  dict set srams $bank $buffer $inst
}
if {[dict size $srams] != 16} {
  utl::error FLW 912 "expected 16 banks of SRAMs, found [dict size $srams]"
}

set sram_master [[ord::get_db] findMaster fakeram7_256x32]
set sram_width  [$sram_master getWidth]
set sram_height [$sram_master getHeight]
set sram_sites  [expr {int(ceil(double($sram_width) / $site_width))}]

# -----------------------------------------------------------------------------
# Slice grid
# -----------------------------------------------------------------------------

# The outline holds exactly eight slices across the core.
set core_sites    [expr {[$core dx] / $site_width}]
set slice_sites   [expr {$core_sites / 8}]
set channel_sites [expr {$slice_sites - 2 * $sram_sites}]

# South band 15 um, then the south slice row, a 10 um channel and the north
# slice row. The rest of the height is the north band.
set south_band  [snap_up [expr {15 * $dbu}] $row_height]
set row_channel [snap_up [expr {10 * $dbu}] $row_height]
set row_pitch   [expr {[snap_up $sram_height $row_height] + $row_channel}]
set north_band  [expr {[$core dy] - $south_band - $row_pitch - $sram_height}]
if {$north_band < 20 * $dbu} {
  utl::error FLW 913 "north band of [expr {$north_band / $dbu}] um is below 20 um"
}

dict for {bank buffers} $srams {
  set column [expr {$bank & 7}]
  set row    [expr {$bank >> 3}]
  set x      [expr {[$core xMin] + $column * $slice_sites * $site_width}]
  set y      [expr {[$core yMin] + $south_band + $row * $row_pitch}]

  set sram_a [dict get $buffers a]
  $sram_a setOrient MY
  $sram_a setLocation $x $y
  $sram_a setPlacementStatus FIRM

  set sram_b [dict get $buffers b]
  $sram_b setOrient R0
  $sram_b setLocation [expr {$x + ($sram_sites + $channel_sites) * $site_width}] $y
  $sram_b setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Routing room
# -----------------------------------------------------------------------------

# The channel between the slice rows carries the south row's data and
# controls to the north band, so the placer keeps logic out of it.
set channel_low  [expr {[$core yMin] + $south_band + $sram_height}]
set channel_high [expr {[$core yMin] + $south_band + $row_pitch}]
set blockage [odb::dbBlockage_create $block [$core xMin] $channel_low [$core xMax] $channel_high]
$blockage setSoft

utl::info FLW 914 [format "slices of %.3f um with %.3f um channels, bands %.2f um south and %.2f um north" \
  [expr {double($slice_sites * $site_width) / $dbu}] \
  [expr {double($channel_sites * $site_width - ($sram_sites * $site_width - $sram_width)) / $dbu}] \
  [expr {double($south_band) / $dbu}] [expr {double($north_band) / $dbu}]]
