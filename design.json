{
  "top": "mie",
  "files": [
    "rtl/mie_clock_gate.sv",
    "rtl/mie_clock_mux.sv",
    "rtl/mie_sync.sv",
    "rtl/mie_reset_sync.sv",
    "rtl/mie_sram_256x64.sv",
    "rtl/mie_sram_64x256.sv",
    "rtl/mie_test.sv",
    "rtl/mie_ring_node.sv",
    "rtl/mie_ring.sv",
    "rtl/mie_keys.sv",
    "rtl/mie_fault.sv",
    "rtl/mie_mac_theta.sv",
    "rtl/mie_mac_chi.sv",
    "rtl/mie_mac_stage.sv",
    "rtl/mie_mac.sv",
    "rtl/mie_slot.sv",
    "rtl/mie_table.sv",
    "rtl/mie_refresh_window.sv",
    "rtl/mie_refresh.sv",
    "rtl/mie_read_path.sv",
    "rtl/mie_write_path.sv",
    "rtl/mie.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mie_tb",
    "files": [
      "tb/mie_tb_pkg.sv",
      "tb/mie_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=refresh",
      "+test=collisions",
      "+test=attack",
      "+test=backpressure",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=wrap_pair",
      "+test=wrap_wait",
      "+test=wrap_overlap"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mie_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mie_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hardware Implementations of the Round-Two SHA-3 Candidates: Comparison on a Common Ground"
    ]
  }
}
