# -----------------------------------------------------------------------------
# vmc_cluster.toml
# Sign-off configuration of the cluster top
# -----------------------------------------------------------------------------

include = "signoff/vmc_cluster.limits.toml"
design  = "designs/vmc_cluster.json"
patience = 4

[files]
synth = "build/flow/cluster/results/1_2_yosys.v"
odb   = "build/flow/cluster/results/6_final.odb"
gds   = "build/flow/cluster/results/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vmc_cluster_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/vmc_cluster_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vmc_cluster_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/vmc_sram_fault_pkg.sv", "tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "vmc_tile"
lef  = "build/flow/cluster/tile_views/vmc_tile.lef"
gds  = "build/flow/tile/results/6_final.gds"
lib  = { slow = "build/flow/cluster/tile_views/vmc_tile_slow.lib", fast = "build/flow/cluster/tile_views/vmc_tile_fast.lib", typical = "build/flow/cluster/tile_views/vmc_tile_typical.lib" }

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
