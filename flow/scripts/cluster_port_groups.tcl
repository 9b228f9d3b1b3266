# ----------------------------------------------------------------------------
# cluster_port_groups.tcl
# Repair buffers kept in the port strips
# ----------------------------------------------------------------------------

# The lane strips and the edge channels are exclusive regions, so a buffer
# that repair adds on a port net there belongs to no group, and the
# legalizer moves it out. After the tree, 8,234 hold buffers on the lane
# inputs were pushed into the spine, up to 148 rows away (cluster-route-4).
# Every buffer that lies in a region, and every hold buffer that drives or
# is driven by a member of a group, joins that group before legalization.
proc join_port_groups {} {
  set block  [ord::get_db_block]
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![string match BUF* [[$inst getMaster] getName]]} continue
      set group [port_group_of $inst]
      if {$group eq "NULL"} continue
      $group addInst $inst
      incr joined
      set changed 1
    }
  }
  utl::info FLW 925 "$joined repair buffers joined the port strips."
}

# The group whose region holds the buffer's centre, or, for a hold buffer,
# whose member shares a net with it
proc port_group_of {inst} {
  set block [ord::get_db_block]
  set box   [$inst getBBox]
  set x     [expr {([$box xMin] + [$box xMax]) / 2}]
  set y     [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach boundary [$region getBoundaries] {
      if {$x >= [$boundary xMin] && $x <= [$boundary xMax] &&
          $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
        return $group
      }
    }
  }
  if {![string match hold* [$inst getName]]} { return "NULL" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {$group ne "NULL"} { return $group }
    }
  }
  return "NULL"
}
