# -----------------------------------------------------------------------------
# port_arrivals.tcl
# Clock arrivals at the cluster's port registers, flat
# -----------------------------------------------------------------------------

source checks/flat_design.tcl

# Between a tile register and a spine register the 5% OCV on up to 450 ps
# of uncommon latency costs about 45 ps, so every register on a port path
# must lie within that of the mean.
set window 45.0

# Ideal latencies are judged only where a bad-input case asks for it.
set ideal [expr {[info exists ::env(CHECKS_IDEAL_CLOCKS)] && $::env(CHECKS_IDEAL_CLOCKS)}]
if {!$::clock_tree_built && !$ideal} {
  fail "$label port registers: no clock tree at stage $::env(CHECKS_STAGE)"
}

# =============================================================================
# Arrivals
# =============================================================================

# The mean is taken flat, over every register of clk, the tiles' too.
set mean [mean_clock_arrival clk]

# The registers on a path from an input or to an output of the lane,
# ingress and egress ports. A propagated arrival is read at the register's
# clock pin, midway between its early and late value. A path end gives the
# launching register only its ideal latency, so that serves the ideal case.
proc clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {CLK clk}} {
      return $pin
    }
  }
  fail "$::label port registers: [get_full_name $cell] has no clock pin"
}

proc clock_arrival {cell} {
  set pin [clock_pin $cell]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "$::label port registers: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Path ends are read to the end before any arrival is asked for, since an
# arrival query can update the timing and free them.
set inputs  [get_ports -filter "direction == input"  {lane_* ing_* egr_*}]
set outputs [get_ports -filter "direction == output" {lane_* ing_* egr_*}]
set latencies {}
foreach direction {input output} {
  set ports  [expr {$direction eq "input" ? $inputs : $outputs}]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  # An output can be launched by several registers through a multiplexer,
  # so each output port gives up to 16 distinct paths.
  set count  [expr {$direction eq "input" ? 1 : 16}]
  foreach end [find_timing_paths $option $ports -path_delay max -group_path_count 1000000 \
                 -endpoint_path_count $count -unique_paths_to_endpoint] {
    set pin [get_property $end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
    if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
    set latency [expr {$direction eq "input" ? [$end target_clk_delay] : [$end source_clk_latency]}]
    set cell [get_cells -of_objects $pin]
    dict set latencies [get_full_name $cell] [list $cell [sta::time_sta_ui $latency]]
  }
}

set port_registers {}
dict for {name entry} $latencies {
  lassign $entry cell latency
  if {$::clock_tree_built} {
    set latency [clock_arrival $cell]
  }
  dict set port_registers $name $latency
}
if {![dict size $port_registers]} {
  fail "$label port registers: no register found on a port path"
}

set outside 0
set worst ""
set worst_offset 0.0
set report [open $::env(CHECKS_REPORT) w]
puts $report [format "mean clk arrival %.1f ps" $mean]
dict for {cell arrival} $port_registers {
  set offset [expr {$arrival - $mean}]
  if {abs($offset) > $window} {
    incr outside
    puts $report [format "%+8.1f  %s" $offset $cell]
  }
  if {abs($offset) >= abs($worst_offset)} {
    set worst_offset $offset
    set worst $cell
  }
}
close $report

set detail [format "%d registers on lane, ingress and egress paths, worst %+.1f ps from the mean of %.1f ps (%s), window %.0f ps" \
  [dict size $port_registers] $worst_offset $mean $worst $window]
if {$outside} {
  puts "FAIL $label port registers: $outside outside the window, $detail"
  exit 1
}
puts "PASS $label port registers: $detail"
exit 0
