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
# them, assumed at a 50 um pitch for each rail. Strap widths and pitches are
# first values, to be sized from the measured drop.
define_pdn_grid -name cluster -voltage_domains CORE -pins M9

# rails and local straps in the spine, channels and strips
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# straps over the tiles and the mesh above
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -spacing 0.16  -pitch 10.8 -offset 2.0
add_pdn_stripe -grid cluster -layer M8 -width 1.6   -spacing 0.4   -pitch 21.6 -offset 5.0
add_pdn_stripe -grid cluster -layer M9 -width 1.6   -spacing 0.4   -pitch 21.6 -offset 5.0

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

# The tile's supply pins are its M6 straps. The cluster's M7 straps cross
# them and join them here.
define_pdn_grid -name tile -macro -cells vmc_tile -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}
