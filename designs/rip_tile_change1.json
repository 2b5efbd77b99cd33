{
  "top": "rip_tile",
  "files": [
    "build/change1/src/rtl/rip_clock_gate.v",
    "build/change1/src/rtl/rip_crc32.v",
    "build/change1/src/rtl/rip_route_table.v",
    "build/change1/src/rtl/rip_saturating_counter.v",
    "build/change1/src/rtl/rip_tile_buffer.v",
    "build/change1/src/rtl/rip_tile_config.v",
    "build/change1/src/rtl/rip_tile_control.v",
    "build/change1/src/rtl/rip_tile_events.v",
    "build/change1/src/rtl/rip_tile_route.v",
    "build/change1/src/rtl/rip_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rip_top_tb",
    "files": [
      "build/change1/src/rtl/rip_sync.v",
      "build/change1/src/rtl/rip_clock_mux.v",
      "build/change1/src/rtl/rip_wir.v",
      "build/change1/src/rtl/rip_clkctl.v",
      "build/change1/src/rtl/rip_apb.v",
      "build/change1/src/rtl/rip_events.v",
      "build/change1/src/rtl/rip_counters.v",
      "build/change1/src/rtl/rip_scan_retime.v",
      "build/change1/src/rtl/rip_top.v",
      "build/change1/src/model/rip_model_pkg.sv",
      "build/change1/src/model/rip_tile_model.sv",
      "build/change1/src/model/rip_group_model.sv",
      "build/change1/src/tb/rip_tb_pkg.sv",
      "build/change1/src/tb/rip_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=shift",
      "+test=shift_power",
      "+test=rst_core",
      "+test=rst_other",
      "+test=crc",
      "+test=counters",
      "+test=routes",
      "+test=stall",
      "+test=long_counts",
      "+test=test_exit",
      "+test=control"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/change1/src/model/rip_tile_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rip_tile/config.mk",
    "sdc": [
      "constraints/rip_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
