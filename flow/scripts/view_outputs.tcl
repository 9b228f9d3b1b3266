# ----------------------------------------------------------------------------
# view_outputs.tcl
# Early and late clock-to-output arcs of a level's view, and their check
# ----------------------------------------------------------------------------

# Sourced by the view writers after view_ocv.tcl, with one corner loaded,
# the view's constraints read, the Liberty file written at $view_lib and a
# procedure view_parasitics that loads the level's parasitics again.
#
# write_timing_model gives each clock-to-output arc the late arrival at its
# port alone, and a reader takes that one table for early paths too. At the
# cluster, an early path then left a tile as late as a late one: on
# egr_data[20] of release-1.3's tile at FF, the view's arc read 267.8 ps at
# 5.76 fF, where the tile's own netlist gives 254.6 ps early and 268.3 ps
# late. The tile's clock tree alone stands 11 ps apart early and late there,
# since Liberty gives each pin a capacitance range and the tree's long wires
# carry it into their slews.
#
# So each output is timed here at every load of its arc's table: the late
# arrivals and slews give the arc's own tables, and the early ones a second
# arc beside it. A late path then takes the later of the two arcs, and an
# early path the earlier. Each of the two carries a condition that always
# holds, on the test_mode pin that both levels have, written differently:
# of two arcs alike in all else OpenSTA kept the first alone, and of an
# arc without a condition and one whose condition held under case
# analysis, it took the second alone, for late paths too.
#
# The parasitics are loaded again at each load, since OpenSTA keeps a
# net's reduced model from the load it was first timed with: egr_data[20]
# read 254.0 ps at 5.76 fF after 1.44 fF, and 254.6 ps alone.
#
# view_outputs_check then reads the written file and fails where an
# output's earliest arc gives more than its early arrival at any load of the
# table, or its latest arc less than its late one (FLW-1013). Run alone by
# view_outputs_check.tcl, it fails on release-1.3's views.

set view_outputs_tolerance 0.01
set view_outputs_condition {late "test_mode | !test_mode" early "!test_mode | test_mode"}

# {pin {related R index {L ...}}} of every clock-to-output arc in a view,
# and {pin {R {rf {values}}}} of each arc's delays, the arcs of one pin in
# the order of the file
proc view_outputs_read {lib} {
  set stream [open $lib]
  set lines [split [read $stream] "\n"]
  close $stream
  set arcs {}
  set delays {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set number 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set type ""
      set table ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
      set table ""
      incr number
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      if {$type ni {rising_edge falling_edge} && ![string match *setup* $type]
          && ![string match *hold* $type] && ![string match *clock_tree_path $type]} {
        utl::error FLW 1011 "view arc $type of $pin in $lib: only clock-to-output, setup, hold and clock tree arcs are measured"
      }
    } elseif {$type in {rising_edge falling_edge} &&
              [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {$type in {rising_edge falling_edge} && $table ne "" &&
              [regexp {^\s*index_1\("([^"]*)"\)} $line -> index]} {
      set index [lmap value [split $index ","] {string trim $value}]
      if {[dict exists $arcs $pin index] && [dict get $arcs $pin index] ne $index} {
        utl::error FLW 1012 "view arcs of $pin in $lib: tables of different loads"
      }
      dict set arcs $pin index $index
      dict set arcs $pin related $related
      dict set arcs $pin type $type
    } elseif {$type in {rising_edge falling_edge} && $table in {cell_rise cell_fall} &&
              [regexp {^\s*values\("([^"]*)"\)} $line -> values]} {
      dict set delays $pin $number $table [lmap value [split $values ","] {string trim $value}]
      set table ""
    }
  }
  return [list $arcs $delays]
}

# {{pin late|early|late_slew|early_slew rf} {value at each load}} and
# {{pin period} period}: each output at each load of its table, from its
# clock's edge
proc view_outputs_measure {arcs} {
  set measured {}
  set loads 0
  dict for {pin arc} $arcs {
    set clock ""
    foreach candidate [all_clocks] {
      foreach source [get_property $candidate sources] {
        if {[get_full_name $source] eq [dict get $arc related]} {
          set clock $candidate
        }
      }
    }
    if {$clock eq ""} {
      utl::error FLW 1014 "view arc of $pin: no clock on its related pin [dict get $arc related]"
    }
    set edge [expr {[dict get $arc type] eq "rising_edge" ? "" : "-clock_fall"}]
    set_output_delay 0 -clock $clock {*}$edge [get_ports $pin]
    dict set measured [list $pin period] [get_property $clock period]
    set loads [expr {max($loads, [llength [dict get $arc index]])}]
  }
  for {set i 0} {$i < $loads} {incr i} {
    dict for {pin arc} $arcs {
      set_load [lindex [dict get $arc index] $i] [get_ports $pin]
    }
    view_parasitics
    dict for {pin arc} $arcs {
      if {$i >= [llength [dict get $arc index]]} continue
      set port [get_ports $pin]
      set period [dict get $measured [list $pin period]]
      foreach rf {rise fall} {
        set late  [get_property $port slack_max_$rf]
        set early [get_property $port slack_min_$rf]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
          utl::error FLW 1015 "view arc of $pin: no timed $rf path from its clock"
        }
        dict lappend measured [list $pin late $rf] [expr {$period - $late}]
        dict lappend measured [list $pin early $rf] $early
        dict lappend measured [list $pin late_slew $rf] [get_property $port slew_max_$rf]
        dict lappend measured [list $pin early_slew $rf] [get_property $port slew_min_$rf]
      }
    }
  }
  dict for {pin arc} $arcs {
    set_load 0 [get_ports $pin]
  }
  view_parasitics
  return $measured
}

# Fails where the view's arcs give an output more time than the netlist
proc view_outputs_check {lib measured} {
  lassign [view_outputs_read $lib] arcs delays
  set failed 0
  set worst {0 "" ""}
  set compared 0
  dict for {pin arc} $arcs {
    if {![dict exists $measured [list $pin period]]} {
      utl::error FLW 1016 "view arc of $pin in $lib was not measured"
    }
    foreach rf {rise fall} {
      set groups [dict values [dict get $delays $pin]]
      for {set i 0} {$i < [llength [dict get $arc index]]} {incr i} {
        set values [lmap group $groups {lindex [dict get $group cell_$rf] $i}]
        set earliest [tcl::mathfunc::min {*}$values]
        set latest   [tcl::mathfunc::max {*}$values]
        set early [lindex [dict get $measured [list $pin early $rf]] $i]
        set late  [lindex [dict get $measured [list $pin late $rf]] $i]
        foreach {side excess} [list early [expr {$earliest - $early}] late [expr {$late - $latest}]] {
          if {$excess > $::view_outputs_tolerance} {
            incr failed
            if {$excess > [lindex $worst 0]} {
              set worst [list $excess "$pin $rf $side at [lindex [dict get $arc index] $i] fF" \
                              [format "%.2f in the view, %.2f in the netlist" \
                                 [expr {$side eq "early" ? $earliest : $latest}] \
                                 [expr {$side eq "early" ? $early : $late}]]]
            }
          }
          incr compared
        }
      }
    }
  }
  if {$failed} {
    utl::error FLW 1013 [format "%d of %d clock-to-output arc values in %s give more time than the netlist, worst %.2f ps (%s: %s)" \
                          $failed $compared [file tail $lib] {*}$worst]
  }
  utl::info FLW 1017 "$compared clock-to-output arc values in [file tail $lib] bound the netlist's early and late arrivals"
}

# The view's clock-to-output arcs, rewritten from the measurement: the late
# tables in place, and an early arc after each
proc view_outputs_rewrite {lib measured} {
  set stream [open $lib]
  set lines [split [read $stream] "\n"]
  close $stream
  set out {}
  set pin ""
  set type ""
  set group {}
  set depth 0
  set written 0
  foreach line $lines {
    if {$depth == 0} {
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        lappend out $line
        continue
      }
      if {[regexp {^(\s*)timing\(\)\s*\{\s*$} $line -> indent] && [dict exists $measured [list $pin period]]} {
        set group [list $line]
        set depth 1
        continue
      }
      lappend out $line
      continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} continue
    if {![regexp {timing_type\s*:\s*(rising_edge|falling_edge)} [join $group "\n"]]} {
      lappend out {*}$group
      continue
    }
    foreach side {late early} {
      set table ""
      foreach member $group {
        if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $member -> table]} {
        } elseif {$table ne "" && [regexp {^(\s*values\(")[^"]*("\);.*)$} $member -> head tail]} {
          set rf [expr {$table in {cell_rise rise_transition} ? "rise" : "fall"}]
          set key [expr {[string match cell_* $table] ? $side : "${side}_slew"}]
          set member $head[join [lmap value [dict get $measured [list $pin $key $rf]] {format %.5f $value}] ","]$tail
          set table ""
        }
        lappend out $member
        if {[regexp {^(\s*)timing_type\s*:} $member -> inner]} {
          lappend out "${inner}when : \"[dict get $::view_outputs_condition $side]\";"
        }
      }
    }
    incr written
  }
  set stream [open $lib w]
  puts -nonewline $stream [join $out "\n"]
  close $stream
  return $written
}

# view_outputs_check.tcl sets view_outputs_check_lib and checks that file
# alone; the view writers rewrite $view_lib and check what they wrote.
if {[info exists view_outputs_check_lib]} {
  lassign [view_outputs_read $view_outputs_check_lib] view_outputs_arcs view_outputs_delays
  if {![dict size $view_outputs_arcs]} {
    utl::error FLW 1018 "no clock-to-output arc found in $view_outputs_check_lib"
  }
  view_outputs_check $view_outputs_check_lib [view_outputs_measure $view_outputs_arcs]
} else {
  lassign [view_outputs_read $view_lib] view_outputs_arcs view_outputs_delays
  if {![dict size $view_outputs_arcs]} {
    utl::error FLW 1018 "no clock-to-output arc found in $view_lib"
  }
  set view_outputs_measured [view_outputs_measure $view_outputs_arcs]
  set view_outputs_written [view_outputs_rewrite $view_lib $view_outputs_measured]
  view_outputs_check $view_lib $view_outputs_measured
  utl::info FLW 1019 "$view_outputs_written clock-to-output arcs of the $view_corner view take early and late tables"
}
