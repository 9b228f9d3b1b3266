# -----------------------------------------------------------------------------
# tile_route_rules.tcl
# Clock port nets without the tree's spacing rule
# -----------------------------------------------------------------------------

# The tree builder gives its root nets double spacing. The clk pin stands
# among the spine pins, which the pin placer puts one M5 track apart, so the
# rule on the net from the pin to the first buffer broke spacing to the
# neighbouring pin, the only marker left after routing (tile-route-5). The
# port nets are a few microns long and keep the default rule.
set port_clock_nets {}
foreach name {clk ring_clk} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {[$net getNonDefaultRule] eq "NULL"} continue
  $net setNonDefaultRule NULL
  lappend port_clock_nets $net
}
utl::info FLW 975 "[llength $port_clock_nets] clock port nets set to the default rule"
