# ----------------------------------------------------------------------------
# tile_insertion.tcl
# The tile's insertion delay, written beside its views
# ----------------------------------------------------------------------------

# Sourced by the view writers in the slow corner's session, with the clocks
# propagated. The cluster's tree brings each tile's clk pin this long ahead
# of its own registers, so the figure travels with the views that it belongs
# to: vmc_tile_insertion.txt holds the mean arrival of clk at the tile's
# registers, in ps at the slow corner, as sign-off's own helper measures it.
set signoff_command [lindex [auto_execok signoff] 0]
if {$signoff_command eq ""} {
  utl::error FLW 945 "The signoff command is not on the path; the tile's insertion cannot be measured."
}
while {[file type $signoff_command] eq "link"} {
  set signoff_command [file join [file dirname $signoff_command] [file readlink $signoff_command]]
}
source [file join [file dirname [file dirname $signoff_command]] sdc.tcl]

set tile_insertion [mean_clock_arrival clk slow]
if {![string is double -strict $tile_insertion] || $tile_insertion <= 0} {
  utl::error FLW 946 "The tile's clk insertion reads '$tile_insertion'."
}
set stream [open [file join $::env(TILE_VIEWS) vmc_tile_insertion.txt] w]
puts $stream [format "%.1f" $tile_insertion]
close $stream
utl::info FLW 947 [format "Tile insertion at the slow corner %.1f ps" $tile_insertion]
