# -----------------------------------------------------------------------------
# tile_clock_straps.tcl
# Clock tree buffers over the M5 strap pairs
# -----------------------------------------------------------------------------

# The tile's static drop peaked at clock tree buffers (tile-route-6): VDD
# 1.023% at clkbuf_2_0_0_clk, 3.5 um from the nearest strap on a row whose
# rails carry current along 0.018 um M1 and M2, and VSS 1.225% at
# clkbuf_4_6_0_clk_regs, on the row under an SRAM, where the strap over the
# SRAM has no via down to the rail at the edge of the SRAM's halo. Each
# clock tree buffer draws about 60 uW, 40 times a register's share.
#
# Each buffer on a clock net is therefore moved along its row, or into the
# row above or below it, by at most 6 um, so that it covers a VDD and a VSS
# strap of one pair, where both of its rails have a via stack to that pair.
# The rows next to a buffer count since in release-1.0 six buffers had
# no such pair on their own row, among them clkbuf_4_6_0_clk_regs, which
# then read the tile's worst VSS drop (1.211%): it stands in the channel's
# top row under an SRAM, where the strap's via stack stops one row lower
# for the SRAM's halo. The moved buffers are held FIRM through one
# legalisation, so that the cells around them make room, and are PLACED
# again after it.

set strap_reach 6.0
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Rail vias (M2 up to M3) of each supply net, as x in DBU by rail y, and
# the x of each M5 strap
set strap_x {}
foreach net_name {VDD VSS} {
  set via_at_$net_name [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        # pdngen writes its stacks as block vias
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M2"} continue
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend via_at_$net_name $cy $cx
      } elseif {[[$box getTechLayer] getName] eq "M5"} {
        dict set strap_x $net_name [expr {([$box xMin] + [$box xMax]) / 2}] 1
      }
    }
  }
}

# A via stack of the net on the rail at y, within 0.02 um of the strap at x
proc strap_via {vias x y tolerance} {
  foreach rail_y [list [expr {$y - 1}] $y [expr {$y + 1}]] {
    if {![dict exists $vias $rail_y]} continue
    foreach via_x [dict get $vias $rail_y] {
      if {abs($via_x - $x) <= $tolerance} { return 1 }
    }
  }
  return 0
}
set tolerance [expr {round(0.02 * $dbu)}]

set vss_x [lsort -integer [dict keys [dict get $strap_x VSS]]]
set vdd_x [lsort -integer [dict keys [dict get $strap_x VDD]]]
if {![llength $vss_x] || [llength $vss_x] != [llength $vdd_x]} {
  utl::error FLW 960 "M5 straps unpaired: [llength $vss_x] VSS and [llength $vdd_x] VDD"
}

# Rows by their y, each a list of x ranges with the row's orientation
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]

# Intervals already taken by moved buffers, by row
set taken [dict create]
proc strap_free {taken y low high} {
  if {![dict exists $taken $y]} { return 1 }
  foreach span [dict get $taken $y] {
    if {$low < [lindex $span 1] && $high > [lindex $span 0]} { return 0 }
  }
  return 1
}

# Fixed cells (taps, row ends) are taken from the start.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

set buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  lappend buffers $inst
}

set moved 0
set unplaced 0
set changed_row 0
set total_shift 0.0
foreach inst $buffers {
  set box   [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set best {}
  # Its own row first, then the rows below and above it
  foreach dy [list 0 [expr {-$row_height}] $row_height] {
    set low_y  [expr {[$box yMin] + $dy}]
    set high_y [expr {$low_y + $row_height}]
    if {![dict exists $rows $low_y]} continue
    foreach xs $vss_x xd $vdd_x {
      set ok 1
      foreach rail_y [list $low_y $high_y] {
        if {![strap_via $via_at_VSS $xs $rail_y $tolerance] && ![strap_via $via_at_VDD $xd $rail_y $tolerance]} {
          set ok 0
        }
      }
      if {!$ok} continue
      set pair_centre [expr {($xs + $xd) / 2}]
      set shift [expr {$pair_centre - $centre}]
      if {abs($shift) > $strap_reach * $dbu} continue
      # Snap to the row's sites and keep inside one row segment
      set new_low [expr {[$box xMin] + $shift}]
      foreach range [dict get $rows $low_y] {
        lassign $range row_low row_high orient
        if {$new_low < $row_low || $new_low + $width > $row_high} continue
        set new_low [expr {$row_low + round(double($new_low - $row_low) / $site_width) * $site_width}]
        if {$new_low + $width > $row_high} { set new_low [expr {$new_low - $site_width}] }
        if {![strap_free $taken $low_y $new_low [expr {$new_low + $width}]]} continue
        set distance [expr {abs($new_low - [$box xMin]) + abs($dy)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $new_low $low_y $orient]
        }
      }
    }
  }
  if {![llength $best]} {
    incr unplaced
    continue
  }
  lassign $best distance new_low new_y orient
  if {$new_y != [$box yMin]} {
    incr changed_row
    $inst setOrient $orient
  }
  $inst setLocation $new_low $new_y
  $inst setPlacementStatus FIRM
  dict lappend taken $new_y [list $new_low [expr {$new_low + $width}]]
  set total_shift [expr {$total_shift + double($distance) / $dbu}]
  incr moved
}

detailed_placement
foreach inst $buffers {
  if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
}
utl::info FLW 961 [format "%d of %d clock tree buffers moved over a strap pair, %.1f um on average, %d of them into the next row; %d with no pair within %.1f um" \
  $moved [llength $buffers] [expr {$moved ? $total_shift / $moved : 0}] $changed_row $unplaced $strap_reach]
