# ----------------------------------------------------------------------------
# tile_supply_pins.tcl
# Tile supply pins in straps of 10.8 um
# ----------------------------------------------------------------------------

# Sourced by the view writers ahead of write_abstract_lef. Each M6 supply
# pin of the tile runs across the whole tile, and the cluster's grid
# analysis draws a block's current at the middle of each pin shape, so the
# current of a tile would enter on its centre line alone. The pins are
# written as pieces of the same straps instead, cut midway between the
# cluster's M7 pairs (10.8 um apart, one pair on the tile's centre line), so
# that the current enters along the straps as the cells draw it. The metal
# is unchanged.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set piece   [expr {round(10.8 * $dbu)}]
set middle  [expr {([$die xMin] + [$die xMax]) / 2}]
set pieces  0
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    set shapes {}
    foreach box [$bpin getBoxes] {
      lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set new [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {[$layer getName] ne "M6"} {
        odb::dbBox_create $new $layer $x0 $y0 $x1 $y1
        continue
      }
      set cut  [expr {$middle - $piece / 2 - (($middle - $piece / 2 - $x0) / $piece) * $piece}]
      set left $x0
      while {$left < $x1} {
        set cut   [expr {$cut <= $left ? $cut + $piece : $cut}]
        set right [expr {min($cut, $x1)}]
        odb::dbBox_create $new $layer $left $y0 $right $y1
        set left $right
        incr pieces
      }
    }
    $new setPlacementStatus $status
  }
}
utl::info FLW 948 "Supply pins written as $pieces pieces of at most 10.8 um."
