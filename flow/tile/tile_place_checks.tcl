# -----------------------------------------------------------------------------
# tile_place_checks.tcl
# Constraint, macro and supply checks after global placement
# -----------------------------------------------------------------------------

# Every failure is collected, printed, and then stops the flow.
set block    [ord::get_db_block]
set core     [$block getCoreArea]
set failures {}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Unconstrained endpoints, unclocked registers and loops under the flow's SDC
tee -quiet -variable findings { check_setup -verbose }
if {[string trim $findings] ne ""} {
  lappend failures "check_setup on the flow constraints:\n$findings"
}

# Each mode's SDC in a session of its own, where a name that matches nothing
# shows as a message while reading
set check_odb $::env(OBJECTS_DIR)/tile_place_check.odb
write_db $check_odb
set ::env(TILE_CHECK_ODB) $check_odb
foreach sdc $::env(TILE_MODE_SDC_FILES) {
  set ::env(TILE_CHECK_SDC) $sdc
  set status [catch {
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 $::env(TILE_FLOW)/tile_check_sdc.tcl
  } output]
  puts $output
  if {$status} {
    lappend failures "constraints $sdc"
  }
}
file delete $check_odb

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set dbu        [$block getDbUnitsPerMicron]
set grid       [[[ord::get_db] getTech] getManufacturingGrid]
set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box  [$inst getBBox]

  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height || $x % $grid || $y % $grid} {
    lappend failures "macro $name at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) is off the placement grid"
  }
  set orient [$inst getOrient]
  if {[string match *sram_a.* $name] && $orient ne "MY" || [string match *sram_b.* $name] && $orient ne "R0"} {
    lappend failures "macro $name is $orient"
  }
}
if {[llength $macros] != 32} {
  lappend failures "[llength $macros] macros, not 32"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

# The cells that placement added join the supply nets here. Every supply pin
# must then be on a net of its kind, and every grid, with the SRAM pins that
# it reaches, connected. Cells are not on their rows yet, so their rails are
# judged after detailed placement.
global_connect
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {[incr open_pins] <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$open_pins > 10} {
  lappend failures "[expr {$open_pins - 10}] more supply pins off their nets"
}
foreach net {VDD VSS} {
  set status [catch {tee -quiet -variable findings "check_power_grid -net $net -floorplanning"} error]
  if {$status} {
    set unconnected [lsearch -all -inline -regexp [split $findings "\n"] {PSM-00(38|39)}]
    lappend failures "power grid $net: $error, [llength $unconnected] unconnected shapes or pins, first:\n[join [lrange $unconnected 0 4] "\n"]"
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp-failed.odb
  utl::error FLW 941 "[llength $failures] checks failed after global placement"
}
utl::info FLW 942 "constraints, macros and supplies pass after global placement"
