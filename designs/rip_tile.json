{
  "top": "rip_tile",
  "files": [
    "rtl/rip_clock_gate.v",
    "rtl/rip_crc32.v",
    "rtl/rip_route_table.v",
    "rtl/rip_saturating_counter.v",
    "rtl/rip_tile_buffer.v",
    "rtl/rip_tile_config.v",
    "rtl/rip_tile_control.v",
    "rtl/rip_tile_events.v",
    "rtl/rip_tile_route.v",
    "rtl/rip_tile.v"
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
      "rtl/rip_sync.v",
      "rtl/rip_clock_mux.v",
      "rtl/rip_wir.v",
      "rtl/rip_clkctl.v",
      "rtl/rip_apb.v",
      "rtl/rip_events.v",
      "rtl/rip_counters.v",
      "rtl/rip_scan_retime.v",
      "rtl/rip_top.v",
      "model/rip_model_pkg.sv",
      "model/rip_tile_model.sv",
      "model/rip_group_model.sv",
      "tb/rip_tb_pkg.sv",
      "tb/rip_top_tb.sv"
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
  "model": "model/rip_tile_model.sv",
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
