# ----------------------------------------------------------------------------
# cluster_place_checks.tcl
# Constraint, macro and supply checks after global placement
# ----------------------------------------------------------------------------

set block    [ord::get_db_block]
set failures {}

# ============================================================================
# Unconstrained endpoints
# ============================================================================

# Endpoints named in CLUSTER_UNTIMED_ENDPOINTS are counted and let pass, for
# a tile view that has no arcs on some pins yet. Every other finding fails.
set untimed_patterns [expr {[info exists ::env(CLUSTER_UNTIMED_ENDPOINTS)] ? $::env(CLUSTER_UNTIMED_ENDPOINTS) : {}}]

utl::teeStringBegin
check_setup -verbose -no_clock -no_output_delay -unconstrained_endpoints \
  -multiple_clock -loops -generated_clocks
set report [utl::teeStringEnd]

set heading  ""
set headings {}
set names    {}
set untimed  0
foreach line [split $report \n] {
  if {[string trim $line] eq ""} continue
  if {![string match "  *" $line]} {
    set heading $line
    lappend headings $heading
    continue
  }
  set name [string trim $line]
  set waived 0
  if {[string match "*unconstrained endpoint*" $heading]} {
    foreach pattern $untimed_patterns {
      if {[string match $pattern $name]} {
        set waived 1
      }
    }
  }
  if {$waived} {
    incr untimed
  } else {
    lappend names $name
  }
}
if {[llength $names] || ([llength $headings] && !$untimed)} {
  lappend failures "check_setup: [join $headings { }] [join [lrange $names 0 9] {, }]"
}
if {$untimed} {
  utl::warn FLW 935 "$untimed unconstrained endpoints let pass by CLUSTER_UNTIMED_ENDPOINTS ($untimed_patterns)."
}

# ============================================================================
# Macros
# ============================================================================

set die        [$block getDieArea]
set row        [lindex [$block getRows] 0]
set row_origin [lindex [$row getOrigin] 1]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]
set m5_pitch   [[[ord::get_db_tech] findLayer M5] getPitchX]

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  lappend macros $inst

  if {![$inst isFixed]} {
    lappend failures "$name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "$name lies outside the die"
  }
  if {[$box xMin] % $site_width || [$box xMin] % $m5_pitch} {
    lappend failures "$name is off the site and M5 track grid in x"
  }
  if {([$box yMin] - $row_origin) % $row_height} {
    lappend failures "$name is off the row grid in y"
  }

  # North row R0, south row MX, so that every lane port faces its die edge
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set expected [expr {[$box yMin] > $middle ? "R0" : "MX"}]
  if {[$inst getOrient] ne $expected} {
    lappend failures "$name is [$inst getOrient], expected $expected in its row"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

if {![llength $macros]} {
  lappend failures "no macro found"
}

# ============================================================================
# Supplies
# ============================================================================

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      if {$unconnected < 5} {
        utl::warn FLW 931 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net."
      }
      incr unconnected
    }
  }
}
if {$unconnected} {
  lappend failures "$unconnected supply pins on no net"
}

# Cells are not on rows yet, so the grid is checked without them
source $::env(CLUSTER_SCRIPTS)/cluster_layer_rc.tcl
foreach net {VDD VSS} {
  utl::teeStringBegin
  set code [catch {check_power_grid -net $net -floorplanning} message]
  set report [utl::teeStringEnd]
  if {$code || [regexp -line {^\[(WARNING|ERROR) PSM-\d+\].*$} $report line]} {
    lappend failures "grid $net: [expr {$code ? $message : $line}]"
  }
}

# ============================================================================
# Constraint names
# ============================================================================

# The mode files are read once more here, each in turn, and every name in them
# must match an object. The flow's own copy is already canonical and would
# have dropped such a name without notice.
foreach sdc $::env(CLUSTER_SDC_FILES) {
  utl::teeStringBegin
  set code [catch {read_sdc $sdc} message]
  set report [utl::teeStringEnd]
  if {$code} {
    lappend failures "$sdc: $message"
  } elseif {[regexp -line {^\[(WARNING|ERROR) STA-\d+\].*$} $report line]} {
    lappend failures "$sdc: $line"
  }
}

# ============================================================================
# Verdict
# ============================================================================

foreach failure $failures {
  utl::warn FLW 932 "Check failed: $failure"
}
if {[llength $failures]} {
  utl::error FLW 933 "[llength $failures] placement checks failed."
}
utl::info FLW 934 "Placement checks passed: constraints, macros and supplies."
