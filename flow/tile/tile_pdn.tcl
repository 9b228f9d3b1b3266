# -----------------------------------------------------------------------------
# tile_pdn.tcl
# Tile power grid, M1 to M6
# -----------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# M5 straps on the slice grid
# -----------------------------------------------------------------------------

# Three strap pairs a slice, at the slice pitch: one over the middle of each
# SRAM, which picks up its M4 supply pins, and one in the middle of the pin
# channel, whose rows are cut off at both ends by SRAMs.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set buffer_a {}
set buffer_b {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
  set box [$inst getBBox]
  if {[string match *sram_a.* [$inst getName]]} {
    lappend buffer_a [list [$box xMin] [$box xMax]]
  } else {
    lappend buffer_b [list [$box xMin] [$box xMax]]
  }
}
set buffer_a [lsort -unique -integer -index 0 $buffer_a]
set buffer_b [lsort -unique -integer -index 0 $buffer_b]

set strap_width   0.12
set strap_spacing 0.072
set slice_pitch   [expr {double([lindex $buffer_a 1 0] - [lindex $buffer_a 0 0]) / $dbu}]
lassign [lindex $buffer_a 0] a_low a_high
lassign [lindex $buffer_b 0] b_low b_high
set strap_centers [list [expr {($a_low + $a_high) / 2.0}] [expr {($a_high + $b_low) / 2.0}] [expr {($b_low + $b_high) / 2.0}]]
set strap_offsets {}
foreach center $strap_centers {
  set offset [expr {($center - [$core xMin]) / $dbu - $strap_width - $strap_spacing / 2}]
  lappend strap_offsets [format %.3f [expr {fmod($offset, $slice_pitch)}]]
}

# -----------------------------------------------------------------------------
# Standard cell grid
# -----------------------------------------------------------------------------

# The M6 straps are the tile's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach offset $strap_offsets {
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch [format %.3f $slice_pitch] -offset $offset
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------

# The halo matches the rows' keep-out, so the rails reach the end of every
# row in the pin channels.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x32 \
  -halo {0.6 0.54 0.6 0.54}
add_pdn_connect -grid sram -layers {M4 M5}
