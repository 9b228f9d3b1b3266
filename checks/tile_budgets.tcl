# -----------------------------------------------------------------------------
# tile_budgets.tcl
# The cluster's use of each tile pin's budget, flat, one mode and corner
# -----------------------------------------------------------------------------

# The tile is closed alone against port budgets that count from its
# registers' mean clock arrival (the tile's interface constraints). Sign-off
# judges each level against its own constraints and never compares the two.
# This session reads, at every tile pin of every tile in the flat design,
# the arrival or required time that the cluster gives it, and fails where
# the cluster takes more than the tile's budget:
#
#   input,  max: latest arrival at the tile's first cells behind the pin,
#                less the tile's mean, must not exceed the input delay -max
#   input,  min: earliest arrival at the cluster's driver of the pin, less
#                the tile's mean, must not fall below the input delay -min
#   output, max: the required time at the tile's driver of the pin must not
#                fall before mean + period - output delay -max - the tile's
#                setup uncertainty, which is when the tile promises the data
#   output, min: the hold time required at the cluster's first cell behind
#                the pin must not exceed mean - output delay -min + the
#                tile's hold uncertainty, before which the tile promises no
#                change
#
# Only data launched and captured by the budget's clock counts, since the
# crossings between clk and ring_clk are bounded by a max delay that ignores
# clock latency. A hierarchical pin carries no timing of its own, so each
# side is read on the leaf pins next to it that make the check the harder
# one to pass. An output whose paths all end in another tile is judged at
# that tile's input pins. Scan ports are timed by the tile against both
# clocks and are not judged here.

source checks/flat_design.tcl

foreach name {CHECKS_TILE_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "$label tile budgets: $name is not set or does not exist"
  }
}

# =============================================================================
# The tile's budgets, read from its own constraints
# =============================================================================

# The tile's SDC is run in an interpreter of its own whose commands only
# record what the SDC sets: the clocks, their uncertainty and every port
# delay with the port patterns that it names.
set reader [interp create]
$reader eval {
  set ::records {}
  set ::periods {}
  set ::setup {}
  set ::hold {}
  rename source tcl_source
  proc source {path} {
    # Sign-off's helper for the mean arrival is replaced by at_mean_arrival below.
    if {[file tail $path] eq "sdc.tcl"} return
    uplevel #0 [list tcl_source $path]
  }
  proc option {arguments name} {
    set index [lsearch -exact $arguments $name]
    if {$index < 0} { return "" }
    return [lindex $arguments [expr {$index + 1}]]
  }
  proc get_ports {args} {
    set direction any
    set filter [option $args -filter]
    if {$filter ne ""} {
      if {![regexp {^direction == (input|output)$} $filter -> direction]} {
        error "unparsed port filter: $filter"
      }
      set args [lreplace $args [lsearch -exact $args -filter] [expr {[lsearch -exact $args -filter] + 1}]]
    }
    if {[llength $args] != 1} { error "unparsed get_ports: $args" }
    set found {}
    foreach pattern [lindex $args 0] { lappend found [list port $pattern $direction] }
    return $found
  }
  proc all_inputs {}  { return [list [list port * input]] }
  proc all_outputs {} { return [list [list port * output]] }
  proc get_clocks {name} { return [list clock $name] }
  proc get_lib_cells {args} { return {} }
  # The mbist SDC puts case analysis on registers inside the tile, found by
  # get_cells and get_pins; cells bear no budget, so those finds are empty
  # here and the flat session's own SDC sets the case.
  proc get_cells {args} { return {} }
  proc get_pins {args} { return {} }
  proc at_mean_arrival {clock} { return [list -clock $clock] }
  proc create_clock {args} { dict set ::periods [option $args -name] [option $args -period] }
  proc set_clock_uncertainty {args} {
    set value [lindex $args end-1]
    set clock [lindex [lindex $args end] 1]
    if {"-setup" in $args} { dict set ::setup $clock $value }
    if {"-hold" in $args}  { dict set ::hold $clock $value }
  }
  proc port_delay {direction arguments} {
    set clock [option $arguments -clock]
    foreach side {max min} {
      if {"-$side" in $arguments} {
        set value [option $arguments -$side]
        foreach port [lindex $arguments end] {
          lappend ::records [list [lindex $port 1] $direction $clock $side $value [lindex $port 2]]
        }
      }
    }
  }
  proc set_input_delay {args}  { port_delay input $args }
  proc set_output_delay {args} { port_delay output $args }
  foreach command {set_driving_cell set_load set_timing_derate set_case_analysis
                   set_max_delay set_false_path set_multicycle_path} {
    proc $command {args} {}
  }
}
if {[catch {$reader eval [list source $::env(CHECKS_TILE_SDC)]} message]} {
  fail "$label tile budgets: $::env(CHECKS_TILE_SDC): $message"
}
set budget_records [$reader eval {set ::records}]
set tile_periods   [$reader eval {set ::periods}]
set tile_setup     [$reader eval {set ::setup}]
set tile_hold      [$reader eval {set ::hold}]
interp delete $reader
if {![llength $budget_records]} {
  fail "$label tile budgets: no port delay read from $::env(CHECKS_TILE_SDC)"
}

# The budget of one tile port: {clock {input|output} {max value min value}},
# or nothing for scan ports and for a port that no delay names
proc port_budget {port direction} {
  if {[string match scan_* $port]} { return {} }
  set found {}
  set clock ""
  foreach record $::budget_records {
    lassign $record pattern record_direction record_clock side value port_direction
    if {$record_direction ne $direction} continue
    if {$port_direction ne "any" && $port_direction ne $direction} continue
    if {![string match $pattern $port]} continue
    if {$clock ne "" && $clock ne $record_clock} {
      fail "$::label tile budgets: $port has budgets on $clock and $record_clock"
    }
    set clock $record_clock
    dict set found $side $value
  }
  if {![dict size $found]} { return {} }
  if {![dict exists $found max] || ![dict exists $found min]} {
    fail "$::label tile budgets: $port lacks a max or a min budget"
  }
  return [list $clock $found]
}

# =============================================================================
# Each tile's mean clock arrival, flat
# =============================================================================

if {!$::clock_tree_built} {
  fail "$label tile budgets: no clock tree at stage $::env(CHECKS_STAGE)"
}

# Pin properties give times in the libraries' unit, ps.
proc clock_pin_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# The registers of each clock in each tile, SRAMs left out as the tile's own
# mean leaves them out
set means {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![regexp {^(gen_tile\[\d+\]\.u_tile)/} $name -> tile]} continue
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram7_256x32"} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set arrival [clock_pin_arrival $pin]
  if {$arrival eq ""} continue
  dict lappend means $tile,[get_full_name $clocks] $arrival
}
foreach tile $tiles {
  set tile_name [get_full_name $tile]
  foreach clock [dict keys $tile_periods] {
    if {![dict exists $means $tile_name,$clock]} {
      fail "$label tile budgets: no $clock register arrival in $tile_name"
    }
    set values [dict get $means $tile_name,$clock]
    dict set means $tile_name,$clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
}

# =============================================================================
# Each pin against its budget
# =============================================================================

proc value {pin property} {
  set value [get_property $pin $property]
  # An unconstrained pin reads an infinite slack.
  if {![string is double -strict $value] || abs($value) > 1e20} { return "" }
  return $value
}

# Latest (max) or earliest (min) arrival at a pin of data launched by the
# named clock, from the timer's paths at the pin's vertex, in ps; empty
# where no such path reaches it. Each path's tag names its launching clock,
# so that data launched by the other clock, whose crossings are bounded by a
# max delay, is left out.
proc clock_arrival_at {pin clock side} {
  set found ""
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 3] ne $clock} continue
        set time [expr {[$path arrival] * 1e12}]
        if {abs($time) > 1e20} continue
        if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
          set found $time
        }
      }
      $paths finish
    }
  }
  return $found
}

# The worst path through a tile output pin to a register or port of the
# cluster captured by the same clock, as {required-time pin-point}: at max,
# the required time at the tile's own driver of the pin; at min, the hold
# time required at the cluster's first cell behind the pin. Paths that end
# inside another tile are left out: such a pin is judged at that tile's
# input. Returns "tile" where every path ends in a tile, and nothing where
# no path of the clock leaves the pin.
proc output_required {hpin tile_name clock side} {
  set ends [find_timing_paths -from [get_clocks $clock] -through $hpin -to [get_clocks $clock] -path_delay $side \
              -group_path_count 10 -endpoint_path_count 1]
  if {![llength $ends]} { return "" }
  set best ""
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    if {[regexp {^gen_tile\[\d+\]\.u_tile/} $endpoint]} continue
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    set inside 0
    set required ""
    foreach point [get_property $end points] {
      set name [get_full_name [get_property $point pin]]
      set here [string equal -length [string length $tile_name/] $tile_name/ $name]
      if {$side eq "max" && $here} {
        set required [expr {[get_property $point arrival] + $slack}]
      }
      if {$side eq "min" && $inside && !$here} {
        set required [expr {[get_property $point arrival] - $slack}]
        break
      }
      set inside $here
    }
    if {$required eq ""} continue
    if {$best eq "" || ($side eq "max" ? $required < $best : $required > $best)} {
      set best $required
    }
  }
  if {$best eq ""} { return tile }
  return $best
}

# Worst of a list of values, ignoring the empty ones
proc extreme {function values} {
  set kept {}
  foreach value $values {
    if {$value ne ""} { lappend kept $value }
  }
  if {![llength $kept]} { return "" }
  return [tcl::mathfunc::$function {*}$kept]
}

# Pin properties read only what the timer has found: arrivals and required
# times of every path are found first, at both delay types, or the first
# pins read would have none.
sta::worst_slack_cmd max
sta::worst_slack_cmd min

set checked 0
set miss_counts {}
set constants 0
set unused 0
set into_tiles 0
set path_queries 0
set unconstrained {}
set untimed {}
set misses {}
set worst {}
foreach tile $tiles {
  set tile_name [get_full_name $tile]
  puts "$label tile budgets: $tile_name at [clock format [clock seconds] -format %H:%M:%S], $path_queries path queries so far"
  foreach hpin [get_pins -of_objects $tile] {
    set port [string range [get_full_name $hpin] [string length $tile_name/] end]
    set direction [get_property $hpin direction]
    set budget [port_budget $port $direction]
    if {![llength $budget]} continue
    lassign $budget clock delays
    set mean   [dict get $means $tile_name,$clock]
    set period [dict get $tile_periods $clock]
    set net [get_nets -quiet -of_objects $hpin]
    if {$net eq ""} {
      lappend untimed "[get_full_name $hpin] (no net)"
      continue
    }
    set drivers_in  {}
    set loads_in    {}
    set drivers_out {}
    set loads_out   {}
    # Every leaf pin on the net, across the tile's edge
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {![$pin is_leaf]} continue
      set side [expr {[string equal -length [string length $tile_name/] $tile_name/ [get_full_name $pin]] ? "in" : "out"}]
      set kind [expr {[get_property $pin direction] eq "input" ? "loads" : "drivers"}]
      lappend ${kind}_$side $pin
    }
    $connected finish
    set figures {}
    if {$direction eq "input"} {
      # Latest arrival behind the pin, earliest at the cluster's driver
      set late  [extreme max [lmap pin $loads_in {clock_arrival_at $pin $clock max}]]
      set early [extreme min [lmap pin $drivers_out {clock_arrival_at $pin $clock min}]]
      if {$late eq "" || $early eq ""} {
        # A pin tied to a constant carries no timing and needs none.
        if {[llength $drivers_out] == 1
            && [string match TIE* [get_property [get_cells -of_objects $drivers_out] ref_name]]} {
          incr constants
          continue
        }
        lappend untimed [get_full_name $hpin]
        continue
      }
      lappend figures max [expr {$late - $mean}] [dict get $delays max] [expr {[dict get $delays max] - ($late - $mean)}]
      lappend figures min [expr {$early - $mean}] [dict get $delays min] [expr {($early - $mean) - [dict get $delays min]}]
    } else {
      # Required times: max at the tile's driver, hold at the cluster's loads
      if {![llength $loads_out]} {
        # The cluster reads nothing from the pin.
        incr unused
        continue
      }
      # The cluster's own loads, those of other tiles left out
      set cluster_loads {}
      foreach pin $loads_out {
        if {![regexp {^gen_tile\[\d+\]\.u_tile/} [get_full_name $pin]]} { lappend cluster_loads $pin }
      }
      if {![llength $cluster_loads]} {
        # Every load is another tile's, whose input is judged.
        incr into_tiles
        continue
      }
      # First from the timer's required times at the pins, which take the
      # worst of every path and clock and so can only overstate the use;
      # where that misses, from the worst paths of the budget's clock alone.
      set required_max {}
      foreach pin $drivers_in {
        foreach edge {rise fall} {
          set arrival [value $pin arrival_max_$edge]
          set slack   [value $pin slack_max_$edge]
          if {$arrival ne "" && $slack ne ""} { lappend required_max [expr {$arrival + $slack}] }
        }
      }
      set required_min {}
      foreach pin $cluster_loads {
        foreach edge {rise fall} {
          set arrival [value $pin arrival_min_$edge]
          set slack   [value $pin slack_min_$edge]
          if {$arrival ne "" && $slack ne ""} { lappend required_min [expr {$arrival - $slack}] }
        }
      }
      set required_max [extreme min $required_max]
      set required_min [extreme max $required_min]
      set promised_max [expr {$mean + $period - [dict get $delays max] - [dict get $tile_setup $clock]}]
      set promised_min [expr {$mean - [dict get $delays min] + [dict get $tile_hold $clock]}]
      if {$required_max eq "" || $required_max < $promised_max} {
        set required_max [output_required $hpin $tile_name $clock max]
        incr path_queries
      }
      if {$required_min eq "" || $required_min > $promised_min} {
        set required_min [output_required $hpin $tile_name $clock min]
        incr path_queries
      }
      if {$required_max eq "" || $required_min eq "" || $required_max eq "tile" || $required_min eq "tile"} {
        # The cluster's constraints time no path of the pin's clock from it
        # to the cluster's own registers at one of the delay types. Sign-off's
        # constrained item judges that; the pin is listed in the report.
        lappend unconstrained "[get_full_name $hpin] max {$required_max} min {$required_min}"
        continue
      }
      # Used: how much of the output budget the cluster's path takes
      lappend figures max [expr {$mean + $period - [dict get $tile_setup $clock] - $required_max}] \
        [dict get $delays max] [expr {$required_max - $promised_max}]
      lappend figures min [expr {$mean + [dict get $tile_hold $clock] - $required_min}] \
        [dict get $delays min] [expr {$promised_min - $required_min}]
    }
    incr checked
    foreach {side used allowed margin} $figures {
      set key "$direction $side"
      if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $margin [get_full_name $hpin] $used $allowed $clock $hpin]
      }
      if {$margin < 0} {
        dict incr miss_counts $key
        lappend misses [format "%s %s %s: uses %.1f ps against %.1f ps, over by %.1f ps" \
                          [get_full_name $hpin] $direction $side $used $allowed [expr {-$margin}]]
      }
    }
  }
}

# =============================================================================
# Verdict
# =============================================================================

set report [open $::env(CHECKS_REPORT) w]
foreach tile $tiles {
  foreach clock [dict keys $tile_periods] {
    puts $report [format "%s %s mean %.1f ps" [get_full_name $tile] $clock [dict get $means [get_full_name $tile],$clock]]
  }
}
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] margin pin used allowed
  set line [format "%s %s: worst %s, uses %.1f ps of %.1f ps, margin %.1f ps" $label $key $pin $used $allowed $margin]
  puts $report $line
  puts $line
}
foreach miss $misses { puts $report $miss }
close $report
# The worst path of each kind, for the reader
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] margin pin used allowed clock hpin
  lassign $key direction side
  report_checks -from [get_clocks $clock] -through $hpin -to [get_clocks $clock] \
    -path_delay $side -format full_clock -digits 1 >> $::env(CHECKS_REPORT)
}
set report [open $::env(CHECKS_REPORT) a]
foreach pin $untimed { puts $report "untimed $pin" }
foreach pin $unconstrained { puts $report "unconstrained in the cluster $pin" }
close $report

set others [format "%d inputs tied to a constant; %d outputs that the cluster leaves unread, %d that lead only into other tiles' inputs, %d with no path of their clock into the cluster at one delay type" \
              $constants $unused $into_tiles [llength $unconstrained]]
puts "$label tile budgets: $others"
if {!$checked} {
  fail "$label tile budgets: no tile pin with a budget was found"
}
if {[llength $untimed]} {
  fail "$label tile budgets: [llength $untimed] tile pins with a budget have no timing, first [lrange $untimed 0 2]"
}
if {[llength $misses]} {
  set counts [join [lmap {key count} $miss_counts {format "%s %d" $key $count}] ", "]
  fail "$label tile budgets: [llength $misses] of $checked pin budgets exceeded ($counts), first [lindex $misses 0]"
}
puts "PASS $label tile budgets: $checked tile pins within their budgets"
