# -----------------------------------------------------------------------------
# tile_pins.tcl
# Pin sides of the tile
# -----------------------------------------------------------------------------

# The lane port faces the core on the north edge. Every other pin faces the
# spine on the south edge.
set lane_pins  [get_ports lane_*]
set spine_pins [get_ports * -filter "name !~ lane_*"]

set_io_pin_constraint -region top:*    -pin_names $lane_pins
set_io_pin_constraint -region bottom:* -pin_names $spine_pins

# -----------------------------------------------------------------------------
# Scan chain ports
# -----------------------------------------------------------------------------

# Chain c is stitched through the c-th of 32 columns of the tile, so its two
# ports stand side by side at the foot of that column, on M5 tracks.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set chains     32
set track      0.048
set track_base 0.012
for {set chain 0} {$chain < $chains} {incr chain} {
  set center [expr {([$core xMin] + ($chain + 0.5) * [$core dx] / $chains) / double($dbu)}]
  set x      [expr {$track_base + round(($center - $track_base) / $track) * $track}]
  place_pin -pin_name "scan_in\[$chain\]"  -layer M5 -location [list [expr {$x - 2 * $track}] 0.042] \
    -pin_size {0.024 0.084}
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$x + 2 * $track}] 0.042] \
    -pin_size {0.024 0.084}
}

# -----------------------------------------------------------------------------
# Clock pin
# -----------------------------------------------------------------------------

# clk stands at the middle of the south edge, between the ports of chains 15
# and 16, so that the trunk to the registers' centre is short. At x = 16.7 um,
# where the pin placer put it, the trunk cost 114 ps at SS before its first
# branch; in a copy of the placement with the pin at the middle, the tree
# gave 252.5 ps at SS against 283.6 ps (tile-cts-2).
set center [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set x      [expr {$track_base + round(($center - $track_base) / $track) * $track}]
place_pin -pin_name clk -layer M5 -location [list $x 0.042] -pin_size {0.024 0.084}
