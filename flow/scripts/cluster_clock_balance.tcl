# ----------------------------------------------------------------------------
# cluster_clock_balance.tcl
# Delays that balance the taps, gates and tile pins
# ----------------------------------------------------------------------------

# The builder balances each leaf tree on its own. The branches are
# measured here at the slow corner, and delay buffers go in at the head of
# every branch that is early, first among the spine's branches and then
# for the tile columns against the spine's mean less the tile's insertion
# delay. Delay is only ever added.

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Delay buffers are SLVT like the tree's own, whose delay falls from the
# slow to the fast corner about as theirs does. An RVT buffer falls from
# about 25 ps to 11, which left padded branches early at the fast corner.
set ::clock_delay_cell BUFx2_ASAP7_75t_SL
set ::clock_delay_step 15.0

# Buffers in series ahead of some input pins of one net, placed at the
# first of them
set ::clock_delays 0
proc add_delay {iterms count cell} {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set index 0} {$index < $count} {incr index} {
    set pins [lmap iterm $iterms { sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    insert_buffer -buffer_cell $cell -load_pins $pins \
      -buffer_name "clk_delay_$::clock_delays" -net_name "clk_delay_$::clock_delays" \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr ::clock_delays
  }
}

# Pads every group up to target ps at the slow corner, or up to the latest
# group's mean where target is "latest". A group is a list of input pins on
# one net, ahead of which the delay goes in, and the sinks whose mean it
# sets. The delay of one buffer is measured for each group after its first
# round, and a group ends within half of it.
proc pad_groups {groups target label {cell ""} {first_step ""}} {
  if {$cell eq ""} { set cell $::clock_delay_cell }
  if {$first_step eq ""} { set first_step $::clock_delay_step }
  set steps    {}
  set previous {}
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set means {}
    dict for {key group} $groups {
      dict set means $key [mean_arrival [lindex $group 1] slow]
    }
    if {$target eq "latest"} {
      set target [tcl::mathfunc::max {*}[dict values $means]]
    }
    set added 0
    dict for {key group} $groups {
      set mean [dict get $means $key]
      if {[dict exists $previous $key]} {
        lassign [dict get $previous $key] old count
        if {$count} { dict set steps $key [expr {max(5.0, ($mean - $old) / $count)}] }
      }
      set step  [expr {[dict exists $steps $key] ? [dict get $steps $key] : $first_step}]
      set count [expr {max(0, int(round(($target - $mean) / $step)))}]
      if {$count} {
        add_delay [lindex $group 0] $count $cell
        incr added $count
      }
      dict set previous $key [list $mean $count]
    }
    utl::info FLW 981 [format "%s, round %d: %d delay buffers, target %.1f ps, means %.1f to %.1f ps" \
      $label $round $added $target [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
    if {!$added} break
  }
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
utl::info FLW 978 "Tile clk pins due $insertion ps ahead of the spine's registers."
estimate_parasitics -placement
set spine  [mean_arrival $spine_flops slow]
set latest [tcl::mathfunc::max {*}[lmap {net pins} $columns { mean_arrival $pins slow }]]
# The root's delay is made of the tree's own BUFx24, about 26 ps a stage,
# up to half a stage short of the target, and BUFx2 delay buffers finish
# it. Of BUFx2 alone, four there took 63 ps at SS and 37 ps at FF (0.59),
# while the tile clk pins arrive at 0.76 of their SS time at FF (326.7 and
# 247.2 ps, release-1.0), so the spine fell early against the tiles at FF
# and the lane inputs took hold buffers. A BUFx24 stage keeps about 0.7.
# Tried on release-1.0's placement and views: two BUFx24 and one BUFx2 took
# 61.1 ps at SS, and the spine's mean moved from 551.3 to 549.0 ps at SS
# and from 390.7 to 392.5 ps at FF, 4 ps of the gap to the tiles at FF.
if {$latest > $spine - $insertion} {
  set root [[$block findInst clk_spine_root] findITerm A]
  set root_group [dict create root [list [list $root] $spine_flops]]
  pad_groups $root_group [expr {$latest + $insertion - 13.0}] "Spine root" BUFx24_ASAP7_75t_SL 26.0
  pad_groups $root_group [expr {$latest + $insertion}] "Spine root, finish"
  estimate_parasitics -placement
  set spine [mean_arrival $spine_flops slow]
}
# A column's delay drives the clk pins of two tiles. One BUFx2 there took
# 122 ps in place of about 15, so the columns take the tree's own buffer,
# about 26 ps a stage.
pad_groups $tile_columns [expr {$spine - $insertion}] "Tile columns" BUFx24_ASAP7_75t_SL 26.0
