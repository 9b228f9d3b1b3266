{
  "top": "vmc_tile",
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
    "rtl/tile/vmc_tile.sv"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vmc_tile_tb",
    "files": [
      "tb/models/vmc_sram_fault_pkg.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/tile/vmc_tile_tb_pkg.sv",
      "tb/tile/vmc_tile_tb.sv"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=patterns +seed=1",
      "+test=backpressure +seed=2",
      "+test=streams +seed=3",
      "+test=ring +seed=4",
      "+test=reset_core +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_ring +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_both +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=mbist +seed=8",
      "+test=mbist_fault +seed=9",
      "+test=saturation +seed=10",
      "+test=backpressure +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vmc_hash.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/vmc_tile_func.sdc"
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