# ----------------------------------------------------------------------------
# tile_insertion.tcl
# The tile's insertion delay, written beside its views
# ----------------------------------------------------------------------------

# Sourced by the view writers in the slow and the fast corner's session,
# each with that one corner loaded and the clocks propagated. The cluster's
# tree brings each tile's clk pin this long ahead of its own registers, so
# the figure travels with the views that it belongs to:
# vmc_tile_insertion.txt holds the mean arrival of clk at the tile's
# registers, in ps at the slow corner, and vmc_tile_insertion_fast.txt the
# same at the fast corner, as sign-off's own helper measures them. The tile's
# registers reach the fast corner at about 0.77 of their slow time, and the
# cluster's delay buffers at 0.6 to 0.7, so the cluster balances both.
set signoff_command [lindex [auto_execok signoff] 0]
if {$signoff_command eq ""} {
  utl::error FLW 945 "The signoff command is not on the path; the tile's insertion cannot be measured."
}
while {[file type $signoff_command] eq "link"} {
  set signoff_command [file join [file dirname $signoff_command] [file readlink $signoff_command]]
}
source [file join [file dirname [file dirname $signoff_command]] sdc.tcl]

set insertion_corner $::env(CORNERS)
if {$insertion_corner ni {slow fast}} {
  utl::error FLW 954 "The tile's insertion is written at the slow and the fast corner, not at '$insertion_corner'."
}
set tile_insertion [mean_clock_arrival clk $insertion_corner]
if {![string is double -strict $tile_insertion] || $tile_insertion <= 0} {
  utl::error FLW 946 "The tile's clk insertion at the $insertion_corner corner reads '$tile_insertion'."
}
set insertion_file [expr {$insertion_corner eq "slow" ? "vmc_tile_insertion.txt" : "vmc_tile_insertion_fast.txt"}]
set stream [open [file join $::env(TILE_VIEWS) $insertion_file] w]
puts $stream [format "%.1f" $tile_insertion]
close $stream
utl::info FLW 947 [format "Tile insertion at the %s corner %.1f ps" $insertion_corner $tile_insertion]
