# ----------------------------------------------------------------------------
# cluster_pdn.tcl
# Cluster power grid over the tiles
# ----------------------------------------------------------------------------

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Cluster grid
# ============================================================================

# The M9 straps are the cluster's supply pins. The chip's bump array feeds
# them, assumed at a 50 um pitch for each rail, each bump over the straps
# of its rail under its 16 um pad.
define_pdn_grid -name cluster -voltage_domains CORE -pins M9

# rails and local straps in the spine, channels and strips
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# M7 straps outside the tiles, and the mesh above
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -spacing 0.16  -pitch 10.8 -offset 2.0

# M8 and M9 carry no signals and are filled to the deck's limits: 2.0 um
# of width, and 1.0 um between shapes whose facing edges are over 1 um
# long, whatever their width (M8.S.8, M9.S.8).
add_pdn_stripe -grid cluster -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 1.0
add_pdn_stripe -grid cluster -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 1.0

# Default via arrays above M6 break the cut spacing rules of the kit's
# deck, so each of those connections gets its own cut pitch.
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid cluster -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Tiles
# ============================================================================

# The tile's supply pins are its M6 straps, written as pieces of 10.8 um
# cut midway between M7 pairs (tile_supply_pins.tcl). The tile grid's own
# M7 pairs stand astride the tile's centre line and every 10.8 um from it,
# so that each piece is crossed by one pair, VSS west and VDD east.
set dbu         [[ord::get_db_block] getDbUnitsPerMicron]
set tile        [[ord::get_db] findMaster vmc_tile]
set tile_middle [expr {[$tile getWidth] / 2.0 / $dbu}]
set m7_offset   [format %.3f [expr {fmod($tile_middle - (0.544 + 0.16) / 2, 10.8)}]]

# With a halo of 1.0 um to the north and south, the M5 straps stopped short
# of the last rail of each lane strip, which was then fed from the channels
# alone.
define_pdn_grid -name tile -macro -cells vmc_tile -voltage_domains CORE \
  -halo {1.0 0.5 1.0 0.5}
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset $m7_offset
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid tile -layers {M7 M8} -cut_pitch {0.078 0.078}
