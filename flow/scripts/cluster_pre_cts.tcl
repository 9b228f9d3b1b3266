# ----------------------------------------------------------------------------
# cluster_pre_cts.tcl
# Clock trunk, tile branch and spine taps
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, and M5, where the long
# spine branches run, has 19. The tree is sized from M5. Held to M6 and M7
# (12 ohm/um), the clock nets reached the tile clk pins 31 ps sooner, but
# global routing did not converge: with M6 the only horizontal layer, 200
# clock nets crossed one 19-track cell by the ingress gates
# (cluster-route-6, first tree).
set_wire_rc -clock -layer M5

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set clock  [$block findNet clk]

# Repeater spacing of the trunk and both branches, in um. A BUFx24 takes
# about 26 ps at the slow corner and 65 um of M5 about 9 ps, so fewer and
# longer stages are faster, up to about 110 um, where the wire's delay
# reaches the buffer's.
set segment 110.0

# A placed clock buffer centred at x y (um), fed from net input. Returns
# the net that it drives.
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [odb::dbInst_create $block $master $name]
  set net   [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
                    [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Repeaters from x0 to x1 along y, at most segment apart, the last one at
# x1. Returns the net of the last one, or the input where x1 is within a
# micron of x0. The trunk ends over the middle of the spine, where the tile
# branch and the spine branch each began with a stage of no length: a
# BUFx24 within 1 um of the one before it, about 20 ps in series that
# neither branch needs (cluster-cts-4, cluster-cts-7).
proc clock_line {name master x0 x1 y segment input} {
  if {abs($x1 - $x0) < 1.0} { return $input }
  set stages [expr {max(1, int(ceil(abs($x1 - $x0) / $segment)))}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$x0 + ($x1 - $x0) * $stage / $stages}]
    set net [clock_buffer "${name}_$stage" $master $x $y $net]
  }
  return $net
}

# ============================================================================
# Floorplan by query
# ============================================================================

set die   [$block getDieArea]
set die_y [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_bottom [$die yMin]
set spine_top    [$die yMax]
set north_tiles  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] > $die_y} {
    set spine_top [expr {min($spine_top, [$box yMin])}]
    lappend north_tiles $box
  } else {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  }
}
set spine_y  [expr {($spine_bottom + $spine_top) / 2.0 / $dbu}]
set spine_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set spine_x1 [expr {[[$block getCoreArea] xMax] / double($dbu)}]

set port   [[$block findBTerm clk] getBBox]
set port_x [expr {([$port xMin] + [$port xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port yMin] + [$port yMax]) / 2.0 / $dbu}]
foreach box $north_tiles {
  if {[$box xMin] < $port_x * $dbu && [$box xMax] > $port_x * $dbu} {
    utl::error FLW 970 "The clk pin at x = $port_x um stands over a tile, not over a channel."
  }
}

# ============================================================================
# Clock gates
# ============================================================================

# Every gated branch passes through its gate, and the SLVT gate of twice
# the drive takes about 20 ps off it.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set gates     {}
set flops     {}
set tile_pins {}
foreach iterm [$clock getITerms] {
  set inst [$iterm getInst]
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    lappend tile_pins $iterm
  } elseif {[string match ICG* $name]} {
    $inst swapMaster $gate_master
    lappend gates $iterm
  } elseif {[string match SDF* $name]} {
    lappend flops $iterm
  } else {
    utl::error FLW 971 "clk reaches [$inst getName] ($name), which the tree does not expect."
  }
}
foreach iterm [concat $tile_pins $gates $flops] {
  $iterm disconnect
}
utl::info FLW 972 "[llength $tile_pins] tile pins, [llength $gates] clock gates and [llength $flops] flops taken off clk"

# ============================================================================
# Trunk
# ============================================================================

# Down the channel between the middle tiles, from the pin to the middle of
# the spine
set stages [expr {int(ceil(($port_y - $spine_y) / $segment))}]
set trunk  $clock
for {set stage 0} {$stage <= $stages} {incr stage} {
  set y [expr {$port_y - 2.0 - ($port_y - 2.0 - $spine_y) * $stage / $stages}]
  set trunk [clock_buffer "clk_trunk_$stage" $buffer $port_x $y $trunk]
}

# ============================================================================
# Tile branch
# ============================================================================

# The tile columns hang on a balanced binary tree along the spine whose
# root stands midway between the outer columns, and the last repeater at
# each column drives the clk pins of its north and south tile. Every column
# sees the same wire and buffers, so the columns stay together at both
# corners. Delay buffers on the near columns instead lost more than half of
# their delay at the fast corner and left those tiles early for hold.
set columns {}
foreach iterm $tile_pins {
  lassign [$iterm getAvgXY] found x y
  dict lappend columns [expr {round($x * 10.0 / $dbu) / 10.0}] $iterm
}

proc tile_branch {master input from xs y segment columns} {
  set x   [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
  set net [clock_line "clk_tile_[format %.0f $x]" $master $from $x $y $segment $input]
  if {[llength $xs] == 1} {
    foreach iterm [dict get $columns $x] {
      $iterm connect $net
    }
    return
  }
  set half [expr {[llength $xs] / 2}]
  tile_branch $master $net $x [lrange $xs 0 [expr {$half - 1}]] $y $segment $columns
  tile_branch $master $net $x [lrange $xs $half end] $y $segment $columns
}
tile_branch $buffer $trunk $port_x [lsort -real [dict keys $columns]] [expr {$spine_y + 3.0}] $segment $columns

# ============================================================================
# Spine taps
# ============================================================================

# A balanced binary tree along the middle of the spine ends in eight taps
# at equal spacing, and every register and gate goes to its nearest tap. A
# tap is two buffers on the last level of the tree: one drives its flops,
# below which the builder makes the leaf tree, and one its clock gates
# alone. A gate then starts its own leaf tree at the time the flops' leaf
# tree starts.
set taps     8
set branch_y [expr {$spine_y - 3.0}]
set spine_root_net [clock_buffer "clk_spine_root" $buffer $port_x $branch_y $trunk]

proc spine_branch {master input from x0 x1 y segment count} {
  set x [expr {($x0 + $x1) / 2.0}]
  if {$count == 1 && abs($x - $from) <= $segment} { return [list $x $input] }
  set net [clock_line "clk_spine_[format %.0f $x]" $master $from $x $y $segment $input]
  if {$count == 1} { return [list $x $net] }
  set half [expr {$count / 2}]
  return [concat [spine_branch $master $net $x $x0 $x $y $segment $half] \
                 [spine_branch $master $net $x $x $x1 $y $segment $half]]
}
set leaves [spine_branch $buffer $spine_root_net $port_x $spine_x0 $spine_x1 $branch_y $segment $taps]

set tree_nets {}
set tap_flop_nets {}
set tap_gate_nets {}
set index 0
foreach {x net} $leaves {
  set flop_net [clock_buffer "clk_tap_${index}_flops" $buffer $x [expr {$spine_y + 3.0}] $net]
  set gate_net [clock_buffer "clk_tap_${index}_gates" $buffer $x [expr {$spine_y - 9.0}] $net]
  lappend tap_flop_nets $flop_net
  lappend tap_gate_nets $gate_net
  lappend tree_nets [$flop_net getName]
  incr index
}

set pitch [expr {($spine_x1 - $spine_x0) / $taps}]
foreach iterm [concat $flops $gates] {
  lassign [$iterm getAvgXY] found x y
  set index [expr {min(max(int(($x / double($dbu) - $spine_x0) / $pitch), 0), $taps - 1)}]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    $iterm connect [lindex $tap_gate_nets $index]
    lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
  } else {
    $iterm connect [lindex $tap_flop_nets $index]
  }
}

# A tap without gates keeps no gate buffer
foreach net $tap_gate_nets {
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
  }
}

# ============================================================================
# Builder
# ============================================================================

# The builder makes trees only below the nets named here, so the trunk,
# the tile branch and the taps stay as placed. ring_clk is small and slow
# and gets the stock tree.
lappend tree_nets ring_clk
set arguments $::env(CTS_ARGS)
lappend arguments -clk_nets [join $tree_nets " "]
set ::env(CTS_ARGS) $arguments
utl::info FLW 973 "$taps spine taps and [dict size $columns] tile columns on a trunk of [expr {$stages + 1}] buffers, [llength $tree_nets] nets for the builder"
