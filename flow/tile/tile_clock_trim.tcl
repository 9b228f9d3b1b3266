# -----------------------------------------------------------------------------
# tile_clock_trim.tcl
# Clock gates trimmed to the mean arrival
# -----------------------------------------------------------------------------

# The builder balances its macro tree coarsely. It hangs the odd gate above
# the leaves, and reaches the gates beside the pin through the tree's centre.
# A gate whose registers are clocked more than 20 ps after the registers'
# mean at SS is moved from its leaf buffer to a buffer of its own on the net
# above it, and one more than 20 ps before the mean gets a BUFx24 ahead of its
# clock pin.
#
# The raised gates get that buffer, one for the gates of each leaf, placed
# among them, rather than the upper net itself. In tile-route-6 the trim hung
# the five egress gate clones straight on the level-2 net clknet_2_3_0_clk,
# 118 um from its driver: their CLK pins saw up to 0.347 ns of slew at FF,
# over the 0.32 ns limit, and the egress registers behind them stood 49.1 ps
# after the mean at FF against the 45.2 ps window. Their old leaf was left
# driving only the builder's dummy load.
source $::env(TILE_FLOW)/tile_clock_arrival.tcl
set trim_limit 20.0
set block      [ord::get_db_block]
set trim_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]

estimate_parasitics -placement
set_propagated_clock [all_clocks]

set total 0.0
set count 0
set gate_times {}
set ::trim_sta_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] eq "fakeram7_256x32"} continue
  if {"clk" ni [get_full_name [get_property $pin clocks]]} continue
  set time [clock_arrival $pin slow]
  dict set ::trim_sta_pins [sta::sta_to_db_pin $pin] $pin
  set total [expr {$total + $time}]
  incr count
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    dict lappend gate_times [$driver getInst] $time
  }
}
set mean [expr {$total / $count}]

set raised  0
set delayed 0
set raised_gates {}
dict for {gate times} $gate_times {
  set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  if {$offset > $trim_limit} {
    set leaf [$net getFirstOutput]
    if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} continue
    dict lappend raised_gates [$leaf getInst] $gate
    incr raised
  } elseif {$offset < -$trim_limit} {
    incr delayed
    set buffer [odb::dbInst_create $block $trim_buffer "clkbuf_trim_$delayed"]
    set output [odb::dbNet_create $block "clknet_trim_$delayed"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $clock_pin disconnect
    $clock_pin connect $output
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
  }
}
# One buffer for the raised gates of each leaf, of the leaf's own master,
# at the gates' centre. Its input is taken from the tree net, above the
# leaves of either tree, that puts the gates' registers nearest the mean by
# the estimate, among the eight whose drivers stand nearest the gates. In
# release-1.0 the leaf's own upper net served: clkbuf_raise_1 stood at the
# south edge, 135 um from clkbuf_2_2_0_clk, whose wire the estimate read at
# 39.6 ps and extraction at 70.4 ps, and the registers behind the three
# egress gates stood 59.0 ps after the mean against the 45.2 ps window. A
# near source keeps that wire short, where the estimate holds.

# Registers' mean clock arrival behind a set of gates, at SS
proc gate_registers_arrival {gates} {
  # The edits leave the arrivals stale until a search runs again.
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach gate $gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![dict exists $::trim_sta_pins $iterm]} continue
      set total [expr {$total + [clock_arrival [dict get $::trim_sta_pins $iterm] slow]}]
      incr count
    }
  }
  if {!$count} { return "" }
  return [expr {$total / $count}]
}

# Tree nets above the leaves: clock nets driven by a buffer that drive
# buffers, outside the SRAM branch and the trim's own nets
set source_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set name [$net getName]
  if {[string match sram_clk* $name] || [string match clknet_trim_* $name] || [string match clknet_raise_* $name]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set drives_buffer 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set drives_buffer 1
      break
    }
  }
  if {$drives_buffer} { lappend source_nets $net }
}

set branches 0
dict for {leaf gates} $raised_gates {
  incr branches
  set leaf_net [[$leaf findITerm Y] getNet]
  set buffer [odb::dbInst_create $block [$leaf getMaster] "clkbuf_raise_$branches"]
  set output [odb::dbNet_create $block "clknet_raise_$branches"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  set x 0
  set y 0
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $output
    lassign [$gate getLocation] gate_x gate_y
    incr x $gate_x
    incr y $gate_y
  }
  set x [expr {$x / [llength $gates]}]
  set y [expr {$y / [llength $gates]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set ranked {}
  foreach net $source_nets {
    if {$net eq $leaf_net} continue
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    lappend ranked [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net]
  }
  set best ""
  foreach entry [lrange [lsort -integer -index 0 $ranked] 0 7] {
    lassign $entry distance net
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set offset [expr {[gate_registers_arrival $gates] - $mean}]
    utl::info FLW 995 [format "clkbuf_raise_%d on %s, driver %.1f um away: registers %+.1f ps from the mean" \
      $branches [$net getName] [expr {$distance / 1000.0}] $offset]
    if {$best eq "" || abs($offset) < abs([lindex $best 0])} {
      set best [list $offset $net]
    }
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect [lindex $best 1]
  utl::info FLW 994 [format "clkbuf_raise_%d fed from %s, registers %+.1f ps from the mean" \
    $branches [[lindex $best 1] getName] [lindex $best 0]]

  set real_loads 0
  set dummies {}
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm getInst] eq $leaf} continue
    if {[string match clkload* [[$iterm getInst] getName]]} {
      lappend dummies [$iterm getInst]
    } else {
      incr real_loads
    }
  }
  if {$real_loads == 0} {
    foreach dummy $dummies { odb::dbInst_destroy $dummy }
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  }
}
global_connect
utl::info FLW 998 "$branches buffers of their own for the raised clock gates"
utl::info FLW 997 [format "Registers' mean at SS %.1f ps, %d clock gates raised a level, %d delayed by a buffer" $mean $raised $delayed]
