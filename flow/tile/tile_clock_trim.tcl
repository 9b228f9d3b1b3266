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
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] eq "fakeram7_256x32"} continue
  if {"clk" ni [get_full_name [get_property $pin clocks]]} continue
  set time [clock_arrival $pin slow]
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
# at the gates' centre. A leaf left with only the builder's dummy loads goes,
# with them.
set branches 0
dict for {leaf gates} $raised_gates {
  incr branches
  set upper  [[$leaf findITerm A] getNet]
  set leaf_net [[$leaf findITerm Y] getNet]
  set buffer [odb::dbInst_create $block [$leaf getMaster] "clkbuf_raise_$branches"]
  set output [odb::dbNet_create $block "clknet_raise_$branches"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $upper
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
  $buffer setLocation [expr {$x / [llength $gates]}] [expr {$y / [llength $gates]}]
  $buffer setPlacementStatus PLACED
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
