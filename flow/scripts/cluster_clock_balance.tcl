# ----------------------------------------------------------------------------
# cluster_clock_balance.tcl
# Delays that balance the taps, gates and tile pins
# ----------------------------------------------------------------------------

# The builder balances each leaf tree on its own. The branches are
# measured here at the slow corner, and delay buffers go in at the head of
# every branch that is early, first among the spine's branches and then
# for the tile columns against the spine's mean less the tile's insertion
# delay. A branch never gets less delay than the builder gave it: only
# the delay buffers put in here are taken out again, where a branch
# overshoots.

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Delay buffers are SLVT like the tree's own, whose delay falls from the
# slow to the fast corner about as theirs does. An RVT buffer falls from
# about 25 ps to 11, which left padded branches early at the fast corner.
set ::clock_delay_cell BUFx2_ASAP7_75t_SL
set ::clock_delay_step 15.0

# Buffers in series ahead of some input pins of one net, placed at the
# first of them. Returns the buffers in the order of insertion, the last
# one driving the pins.
set ::clock_delays 0
proc add_delay {iterms count cell} {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inserted {}
  for {set index 0} {$index < $count} {incr index} {
    set pins [lmap iterm $iterms { sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    insert_buffer -buffer_cell $cell -load_pins $pins \
      -buffer_name "clk_delay_$::clock_delays" -net_name "clk_delay_$::clock_delays" \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr ::clock_delays
    # insert_buffer appends a number to the name that it is given, so the
    # buffer is found as the pins' new driver
    set driver [[[lindex $iterms 0] getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      utl::error FLW 1022 "No driver on [[[lindex $iterms 0] getInst] getName] after its delay buffer."
    }
    lappend inserted [$driver getInst]
  }
  return $inserted
}

# Takes out a delay buffer, whose input net then drives its loads
proc remove_delay {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $input
  }
}

# Brings every group to target ps at the slow corner, or to the latest
# group's mean where target is "latest". A group is a list of input pins on
# one net, ahead of which the delay goes in, and the sinks whose mean it
# sets. Each group's step, the delay of one of its buffers, is measured
# from its last change, and a group ends within half a step of the target.
# A group below it gains as many whole steps as fit; one above it by more
# than half a step loses its own buffers again. The first buffer ahead of a
# clock gate on a long tap net also sharpens the gate's input slew and moves
# the branch less than the next ones do: a pad that only ever added
# buffers took its step from that first one and put 4 more on egress buffer
# entries, which ended up to 40 ps past the target, 599.2 ps at the latest
# register against a spine mean of 557.1 ps (cluster-cts-7).
proc pad_groups {groups target label {cell ""} {first_step ""}} {
  if {$cell eq ""} { set cell $::clock_delay_cell }
  if {$first_step eq ""} { set first_step $::clock_delay_step }
  set steps    {}
  set previous {}
  set buffers  {}
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set means {}
    dict for {key group} $groups {
      dict set means $key [mean_arrival [lindex $group 1] slow]
    }
    if {$target eq "latest"} {
      set target [tcl::mathfunc::max {*}[dict values $means]]
    }
    set added   0
    set removed 0
    dict for {key group} $groups {
      set mean [dict get $means $key]
      if {[dict exists $previous $key]} {
        lassign [dict get $previous $key] old change
        if {$change} { dict set steps $key [expr {max(5.0, ($mean - $old) / $change)}] }
      }
      set step [expr {[dict exists $steps $key] ? [dict get $steps $key] : $first_step}]
      set own  [expr {[dict exists $buffers $key] ? [dict get $buffers $key] : {}}]
      set change 0
      if {$target - $mean > $step / 2.0} {
        set change [expr {max(1, int(floor(($target - $mean) / $step)))}]
        dict set buffers $key [concat $own [add_delay [lindex $group 0] $change $cell]]
        incr added $change
      } elseif {$mean - $target > $step / 2.0 && [llength $own]} {
        set count [expr {min([llength $own], max(1, int(round(($mean - $target) / $step))))}]
        for {set index 0} {$index < $count} {incr index} {
          remove_delay [lindex $own end]
          set own [lrange $own 0 end-1]
        }
        dict set buffers $key $own
        set change [expr {-$count}]
        incr removed $count
      }
      dict set previous $key [list $mean $change]
    }
    utl::info FLW 981 [format "%s, round %d: %d delay buffers added, %d taken out, target %.1f ps, means %.1f to %.1f ps" \
      $label $round $added $removed $target [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
    if {!$added && !$removed} return
  }
  estimate_parasitics -placement
  set means [lmap {key group} $groups { mean_arrival [lindex $group 1] slow }]
  utl::warn FLW 1023 [format "%s: still changing after %d rounds, means %.1f to %.1f ps against %.1f ps" \
    $label $round [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target]
}

# ============================================================================
# Branches
# ============================================================================

# A branch is the free flops of a tap, delayed at their tap buffer, or the
# flops of one gate, delayed at the gate's clock pin. A column is the clk
# pins of the north and south tile on one repeater.
set branches {}
set columns  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict lappend columns [[$pin getNet] getName] $pin
    continue
  }
  set name [$inst getName]
  if {[regexp {^clk_tap_\d+_flops$} $name]} {
    set pin [$inst findITerm A]
    dict set branches $pin [list [list $pin] [lindex [branch_sinks [[$inst findITerm Y] getNet]] 0]]
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm CLK]
    dict set branches $pin [list [list $pin] [lindex [branch_sinks [[$inst findITerm GCLK] getNet]] 0]]
  }
}
set spine_flops [concat {*}[lmap {key group} $branches { lindex $group 1 }]]
set tile_columns {}
dict for {net pins} $columns {
  dict set tile_columns $net [list $pins $pins]
}

# ============================================================================
# Spine branches
# ============================================================================

# Every branch is brought to the mean of the latest one. The target stays
# fixed, so that a branch that overshoots by part of a buffer is not chased
# by the others.
pad_groups $branches latest "Spine branches"

# ============================================================================
# Tile pins against the spine
# ============================================================================

# The tile's registers lie one insertion delay behind its clk pin, so the
# pins are due that much ahead of the spine's mean. Where the latest column
# is later than that, the whole spine is delayed at its root first, once,
# and the other columns are then padded to the new time.
set insertion $::env(CLUSTER_TILE_INSERTION)
if {![string is double -strict $insertion] || $insertion <= 0} {
  utl::error FLW 979 "The tile's insertion delay reads '$insertion'; its views hold no vmc_tile_insertion.txt."
}
set insertion_fast $::env(CLUSTER_TILE_INSERTION_FAST)
if {![string is double -strict $insertion_fast] || $insertion_fast <= 0} {
  utl::error FLW 955 "The tile's fast-corner insertion delay reads '$insertion_fast'; its views hold no vmc_tile_insertion_fast.txt."
}
utl::info FLW 978 "Tile clk pins due $insertion ps ahead of the spine's registers at the slow corner, $insertion_fast ps at the fast."
estimate_parasitics -placement
set spine      [mean_arrival $spine_flops slow]
set spine_fast [mean_arrival $spine_flops fast]
set latest -1.0
dict for {net pins} $columns {
  set mean [mean_arrival $pins slow]
  if {$mean > $latest} {
    set latest $mean
    set latest_pins $pins
  }
}
set latest_fast [mean_arrival $latest_pins fast]

# The root's delay. The tile's registers reach the fast corner at about
# 0.77 of their slow time, since about a quarter of their path is wire: the
# tile's 88 um port net alone takes 46.4 ps at SS and 47.7 ps at FF
# (tile-route-8). Delay buffers keep only 0.6 to 0.7 of their SS delay at
# FF: with BUFx24 and BUFx2 at the root alone, the spine was balanced at SS
# and fell about 20 ps early at FF (cluster-cts-4), and the lane inputs took
# thousands of hold buffers. So the root's delay is split: a detour of wire,
# which keeps its delay at FF, takes the part that the fast corner needs
# beyond what buffers give, and buffers finish at SS. The detour is one
# BUFx24 ahead of the root, placed along the spine, so that the trunk's end
# reaches it and it reaches the root over wires of the same length; the
# length is sized over a few rounds of the estimate. Two buffers in series,
# 60 um apart, kept only 0.74 of their 67.7 ps at FF (cluster-cts-6).
set need      [expr {$latest + $insertion - $spine}]
set need_fast [expr {$latest_fast + $insertion_fast - $spine_fast}]
utl::info FLW 956 [format "Spine root: the tiles' registers need %.1f ps more at SS and %.1f ps at FF" $need $need_fast]
if {$need > 0} {
  set root [[$block findInst clk_spine_root] findITerm A]
  set root_group [dict create root [list [list $root] $spine_flops]]
  # The detour takes the whole need at SS when the fast corner needs about
  # as much, since buffers would leave the spine early there; the rest, if
  # any, goes to buffers. Measured in the estimate, the detour keeps about
  # 0.8 of its SS delay at FF, buffers 0.6 to 0.7.
  set wire_ratio   0.80
  set buffer_ratio 0.66
  set detour [expr {min($need, ($need_fast - $buffer_ratio * $need) / ($wire_ratio - $buffer_ratio))}]
  if {$detour >= 20.0} {
    set root_pin [sta::find_pin "clk_spine_root/A"]
    set dbu [$block getDbUnitsPerMicron]
    lassign [$root getAvgXY] found x0 y0
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -load_pins [list $root_pin] \
      -buffer_name clk_detour -net_name clk_detour \
      -location [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
    # insert_buffer appends a number to the name that it is given
    foreach inst [$block getInsts] {
      if {[regexp {^clk_detour\d*$} [$inst getName]]} { set far $inst }
    }
    if {![info exists far]} {
      utl::error FLW 959 "The spine root's detour buffer was not found after its insertion."
    }
    lassign [$far getLocation] x0 y0
    set core [$block getCoreArea]
    # Along the spine toward the wider side of the core
    set room_east [expr {([$core xMax] - $x0) / double($dbu)}]
    set room_west [expr {($x0 - [$core xMin]) / double($dbu)}]
    set direction [expr {$room_east >= $room_west ? 1 : -1}]
    set room      [expr {max($room_east, $room_west) - 10.0}]
    # The trunk's end feeds the tile columns too, so the columns' time is
    # read again in every round.
    set length 80.0
    for {set round 0} {$round < 6} {incr round} {
      $far setLocation [expr {$x0 + $direction * int($length * $dbu)}] $y0
      estimate_parasitics -placement
      set now        [mean_arrival $spine_flops slow]
      set added      [expr {$now - $spine}]
      set added_fast [expr {[mean_arrival $spine_flops fast] - $spine_fast}]
      set latest_now [tcl::mathfunc::max {*}[lmap {net pins} $columns { mean_arrival $pins slow }]]
      set aim [expr {$detour + $latest_now - $latest}]
      utl::info FLW 957 [format "Spine root detour, round %d: %.1f um, %.1f ps at SS (aim %.1f) and %.1f ps at FF" \
        $round $length $added $aim $added_fast]
      if {abs($added - $aim) <= 3.0} break
      # Wire delay grows about as the square of the length
      set length [expr {min($room, max(10.0, $length * sqrt(max(0.1, $aim / max(1.0, $added)))))}]
    }
  }
  estimate_parasitics -placement
  set now [mean_arrival $spine_flops slow]
  set latest [tcl::mathfunc::max {*}[lmap {net pins} $columns { mean_arrival $pins slow }]]
  if {$latest + $insertion - $now > 13.0} {
    pad_groups $root_group [expr {$latest + $insertion - 13.0}] "Spine root" BUFx24_ASAP7_75t_SL 26.0
  }
  pad_groups $root_group [expr {$latest + $insertion}] "Spine root, finish"
  estimate_parasitics -placement
  set spine [mean_arrival $spine_flops slow]
  set spine_fast [mean_arrival $spine_flops fast]
}
# A column's delay drives the clk pins of two tiles. One BUFx2 there took
# 122 ps in place of about 15, so the columns take the tree's own buffer,
# about 26 ps a stage.
pad_groups $tile_columns [expr {$spine - $insertion}] "Tile columns" BUFx24_ASAP7_75t_SL 26.0

estimate_parasitics -placement
set spine_fast  [mean_arrival $spine_flops fast]
set column_fast [lmap {net pins} $columns { expr {[mean_arrival $pins fast] + $insertion_fast} }]
utl::info FLW 958 [format "Tile registers against the spine's mean at FF: %+.1f to %+.1f ps (spine %.1f ps)" \
  [expr {[tcl::mathfunc::min {*}$column_fast] - $spine_fast}] [expr {[tcl::mathfunc::max {*}$column_fast] - $spine_fast}] $spine_fast]
