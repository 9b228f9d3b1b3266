# -----------------------------------------------------------------------------
# flat_design.tcl
# Cluster linked flat with its tile netlists
# -----------------------------------------------------------------------------

# Sourced by flat_timing.tcl and port_arrivals.tcl. The environment names
# the mode's SDC, the corner's Liberty files and both levels' netlists and
# parasitics. Each problem that stops the design being read whole ends the
# session with a FAIL line.

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {CHECKS_MODE CHECKS_CORNER CHECKS_STAGE CHECKS_LIBS CHECKS_SDC CHECKS_REPORT
              CHECKS_TILE_NETLIST CHECKS_CLUSTER_NETLIST CHECKS_TILE_SPEF CHECKS_CLUSTER_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "flat design: $name is not set"
  }
}
set mode   $::env(CHECKS_MODE)
set corner $::env(CHECKS_CORNER)
set label  "$mode $corner"
foreach name {CHECKS_SDC CHECKS_TILE_NETLIST CHECKS_CLUSTER_NETLIST CHECKS_TILE_SPEF CHECKS_CLUSTER_SPEF} {
  if {![file exists $::env($name)]} {
    fail "$label: $::env($name) does not exist"
  }
}
file delete -force $::env(CHECKS_REPORT)

# =============================================================================
# Libraries and netlists
# =============================================================================

foreach library $::env(CHECKS_LIBS) {
  if {![file exists $library]} {
    fail "$label: Liberty file $library does not exist"
  }
  read_liberty $library
}

# The tile is linked as a module from its own netlist, never from a view.
read_verilog $::env(CHECKS_TILE_NETLIST)
read_verilog $::env(CHECKS_CLUSTER_NETLIST)
# A module or port that the linker can't find is only a warning to it, so
# every warning fails the session.
if {[catch {with_output_to_variable text { set ::linked [link_design -no_black_boxes vmc_cluster] }} message]} {
  fail "$label: link: $message"
}
if {!$::linked || [regexp {Warning[^\n]*} $text warning]} {
  fail "$label: link: [expr {$::linked ? $warning : [string trim $text]}]"
}

set tiles [get_cells -filter "ref_name == vmc_tile" *]
if {[llength $tiles] != 8 && [llength $tiles] != 6} {
  fail "$label: [llength $tiles] instances of vmc_tile, expected 8 or 6"
}

set unlinked {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  if {[get_property $cell liberty_cell] eq ""} {
    lappend unlinked [get_full_name $cell]
  }
}
if {[llength $unlinked]} {
  fail "$label: [llength $unlinked] leaf instances have no Liberty cell, first [lrange $unlinked 0 4]"
}
puts "$label: [llength $tiles] tiles linked as modules"

# =============================================================================
# Parasitics
# =============================================================================

# The top's SPEF goes first. Reading a top net replaces its whole network,
# and each tile's part of a net that crosses its edge is then added to it.
if {[catch {read_spef $::env(CHECKS_CLUSTER_SPEF)} message]} {
  fail "$label: $::env(CHECKS_CLUSTER_SPEF): $message"
}
foreach tile $tiles {
  if {[catch {read_spef -path [get_full_name $tile] $::env(CHECKS_TILE_SPEF)} message]} {
    fail "$label: $::env(CHECKS_TILE_SPEF): $message"
  }
}

with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $text -> count listed partial]} {
  fail "$label: the parasitic annotation report can't be read"
}

# A driver whose net has no load has nothing to annotate. Every other
# unannotated driver fails the session.
set unannotated {}
set floating 0
foreach name [split [string trim $listed] "\n"] {
  set name [string trim $name]
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "$label: unannotated driver $name can't be found"
  }
  set loads 0
  if {$net ne "" && $net ne "NULL"} {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads} {
    lappend unannotated $name
  } else {
    incr floating
  }
}
if {[llength $unannotated] != $count - $floating} {
  fail "$label: the parasitic annotation report lists [expr {[llength $unannotated] + $floating}] of $count unannotated drivers"
}
if {[llength $unannotated] || $partial} {
  puts $text
  fail "$label: [llength $unannotated] nets without parasitics, $partial partly annotated"
}
puts "$label: every loaded net annotated ($floating drivers without a load)"

# =============================================================================
# Constraints
# =============================================================================

# The clock tree is built from the clock tree stage on, and the SDC then
# measures port budgets from the propagated mean arrival.
set ::clock_tree_built [expr {![string match {[123]_*} $::env(CHECKS_STAGE)]}]

# The port budgets count from the cluster register nearest the mean clock
# arrival of the cluster's own registers. Sign-off times the cluster with
# the tiles as views, so its helper counts the spine's registers alone;
# here the tiles' registers are leaf cells as well, and the helper took one
# of theirs: in shift at FF, a register of tile 0 at 371.5 ps early, where
# sign-off's reference was a spine register, and two spine paths from
# ing_tvalid read -0.7 ps flat against +5.9 ps at sign-off (release-1.3).
# The helper's own measurement is kept, with the tiles' registers left out
# of the mean and of the choice.
proc cluster_port_reference {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [list -clock $name]
  }
  set spine {}
  set times {}
  dict for {pin corners} $pins {
    if {[string match gen_tile* [get_full_name $pin]]} continue
    dict set spine $pin $corners
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  if {![dict size $spine]} {
    fail "$::label: $name reaches no register outside the tiles"
  }
  set means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set ranked {}
  dict for {pin corners} $spine {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $off [get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    fail "$::label: $name reaches every register outside the tiles inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  puts "$::label: $name budgets count from $label"
  return [list -clock $name -reference_pin $pin]
}
if {[catch {source $::env(CHECKS_SDC)} message]} {
  fail "$label: $::env(CHECKS_SDC): $message"
}

# The SDC sets variables of its own at the top level, some of the same
# names, so the session's own are set again.
set mode   $::env(CHECKS_MODE)
set corner $::env(CHECKS_CORNER)
set label  "$mode $corner"
set tiles  [get_cells -filter "ref_name == vmc_tile" *]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The SRAMs appear only in the flat design, so their typical-only view takes
# here the 10% derate that the tile's own constraints give it.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram7_256x32]
