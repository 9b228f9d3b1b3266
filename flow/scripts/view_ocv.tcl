# ----------------------------------------------------------------------------
# view_ocv.tcl
# A level's on-chip variation, added to the setup and hold arcs of its view
# ----------------------------------------------------------------------------

# Sourced by the view writers after write_timing_model (the tile's in its
# flow, and both levels' hand-off views), with one corner loaded, the
# view's constraints read and the Liberty file written at $view_lib.
# write_timing_model ignores set_timing_derate, so each setup and
# hold arc of the view lacks the derate of the tile's own data and clock
# paths behind the pin: on lane_rsp_ready of tile-route-8, 24.1 ps of setup
# at SS that flat timing of the cluster counts and the cluster's timing on
# the views did not (cluster-route-8, release-1.1). The clock-to-output arcs
# are whole cell arcs, which the cluster derates itself, and stay as they are.
#
# Each input is timed from an input delay of 0 ps on the clock that its arc
# names, once as the view was written and once with the derates of the
# level's own constraints: 5% early and late on every cell and net at both
# levels, and 10% on the SRAMs' typical-only view inside the tile
# (constraints/vmc_tile_clocks.tcl, constraints/vmc_cluster_common.sdc). A setup arc is the period less the
# pin's setup slack and a hold arc its hold slack negated, so the second
# timing less the first is what the derate adds to each arc. The first must
# give every arc of the view to 0.01 ps, or the step stops, since the
# difference would then belong to some other path.

set ocv_tolerance 0.01

proc ocv_pin_slacks {inputs} {
  set slacks {}
  foreach port $inputs {
    set name [get_full_name $port]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      dict set slacks $name $property [get_property $port $property]
    }
  }
  return $slacks
}

set ocv_clocks {}
set ocv_clock_ports {}
foreach clock [all_clocks] {
  lappend ocv_clocks [get_full_name $clock]
  foreach source [get_property $clock sources] {
    lappend ocv_clock_ports [get_full_name $source]
  }
}
set ocv_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $ocv_clock_ports} {
    lappend ocv_inputs $port
  }
}

# {clock {pin {property slack}}} without and with the derates
set ocv_nominal {}
set ocv_derated {}
set ocv_period {}
foreach clock $ocv_clocks {
  dict set ocv_period $clock [get_property [get_clocks $clock] period]
  set_input_delay 0 -clock [get_clocks $clock] $ocv_inputs
  unset_timing_derate
  dict set ocv_nominal $clock [ocv_pin_slacks $ocv_inputs]
  set_timing_derate -early 0.95
  set_timing_derate -late  1.05
  set srams [get_lib_cells -quiet */fakeram7_256x32]
  if {[llength $srams]} {
    set_timing_derate -early 0.90 -cell_delay $srams
    set_timing_derate -late  1.10 -cell_delay $srams
    set_timing_derate -early 1.10 -cell_check $srams
    set_timing_derate -late  1.10 -cell_check $srams
  }
  dict set ocv_derated $clock [ocv_pin_slacks $ocv_inputs]
}
unset_timing_derate

# The arc's value without the derate, from the pin's slack
proc ocv_arc {period type edge slacks} {
  if {$type eq "setup_rising"} {
    set slack [dict get $slacks slack_max_$edge]
    if {![string is double -strict $slack]} { return "" }
    return [expr {$period - $slack}]
  }
  set slack [dict get $slacks slack_min_$edge]
  if {![string is double -strict $slack]} { return "" }
  return [expr {-$slack}]
}

# ============================================================================
# The view, arc by arc
# ============================================================================

set source [open $view_lib]
set lines [split [read $source] "\n"]
close $source

set pin ""
set related ""
set type ""
set edge ""
set patched 0
set largest {setup_rising {0 ""} hold_rising {0 ""}}
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
  } elseif {$type in {setup_rising hold_rising} && $edge ne "" &&
            [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
    if {![dict exists $ocv_nominal $related $pin]} {
      utl::error FLW 1005 "view arc $type of $pin on $related: no such input or clock in the session"
    }
    set period [dict get $ocv_period $related]
    set nominal [ocv_arc $period $type $edge [dict get $ocv_nominal $related $pin]]
    set derated [ocv_arc $period $type $edge [dict get $ocv_derated $related $pin]]
    if {$nominal eq "" || $derated eq ""} {
      utl::error FLW 1006 "view arc $type $edge of $pin on $related: the pin has no timed path"
    }
    if {abs($nominal - $value) > $ocv_tolerance} {
      utl::error FLW 1007 [format "view arc %s %s of %s on %s: %.5f in the view, %.5f from the pin's slack" \
                            $type $edge $pin $related $value $nominal]
    }
    set added [expr {$derated - $nominal}]
    if {$added < -$ocv_tolerance} {
      utl::error FLW 1008 [format "view arc %s %s of %s on %s: the derate takes %.3f ps off" \
                            $type $edge $pin $related [expr {-$added}]]
    }
    if {$added > [lindex [dict get $largest $type] 0]} {
      dict set largest $type [list $added $pin]
    }
    set line [format "%s%.5f%s" $head [expr {$value + $added}] $tail]
    incr patched
    set edge ""
  }
  lappend out $line
}
if {$patched == 0} {
  utl::error FLW 1009 "no setup or hold arc found in $view_lib"
}
set stream [open $view_lib w]
puts -nonewline $stream [join $out "\n"]
close $stream
utl::info FLW 1010 [format "%d setup and hold arcs of the %s view take the derates; largest addition %.1f ps setup (%s), %.1f ps hold (%s)" \
  $patched $view_corner {*}[dict get $largest setup_rising] {*}[dict get $largest hold_rising]]
