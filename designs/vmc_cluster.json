{
  "top": "vmc_cluster",
  "files": [
    "rtl/common/vmc_sync.sv",
    "rtl/common/vmc_clock_gate.sv",
    "rtl/tile/vmc_sram.sv",
    "rtl/tile/vmc_mbist_collar.sv",
    "rtl/tile/vmc_bank_agen.sv",
    "rtl/tile/vmc_net_ctrl.sv",
    "rtl/tile/vmc_bfly_net.sv",
    "rtl/tile/vmc_bank.sv",
    "rtl/tile/vmc_lane_port.sv",
    "rtl/tile/vmc_ingress_line.sv",
    "rtl/tile/vmc_egress_line.sv",
    "rtl/tile/vmc_ring_station.sv",
    "rtl/tile/vmc_tile_regs.sv",
    "rtl/tile/vmc_tile.sv",
    "rtl/cluster/vmc_skid_buffer.sv",
    "rtl/cluster/vmc_cluster_reset.sv",
    "rtl/cluster/vmc_ingress_spine.sv",
    "rtl/cluster/vmc_egress_buffer.sv",
    "rtl/cluster/vmc_egress_merge.sv",
    "rtl/cluster/vmc_egress_spine.sv",
    "rtl/cluster/vmc_mbist_controller.sv",
    "rtl/cluster/vmc_cluster_regs.sv",
    "rtl/cluster/vmc_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vmc_cluster_tb",
    "files": [
      "tb/models/vmc_sram_fault_pkg.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/cluster/vmc_cluster_tb_pkg.sv",
      "tb/cluster/vmc_cluster_tb.sv"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist_fault +seed=1",
      "+test=mbist_fault +seed=2",
      "+test=ring",
      "+test=lanes +seed=1",
      "+test=lanes +seed=2",
      "+test=streams +seed=1",
      "+test=streams +seed=2",
      "+test=long_lines +seed=1",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vmc_hash.py",
  "macros": [
    "fakeram7_256x32",
    "vmc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/config.mk",
    "sdc": [
      "constraints/vmc_cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fft_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}