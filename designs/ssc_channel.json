{
  "top": "ssc_channel",
  "files": [
    "rtl/ssc_pkg.sv",
    "rtl/ssc_clock_gate.sv",
    "rtl/ssc_sync.sv",
    "rtl/ssc_reset_sync.sv",
    "rtl/ssc_ram_1r1w.sv",
    "rtl/ssc_ram_2clk.sv",
    "rtl/ssc_ingress.sv",
    "rtl/ssc_scheduler.sv",
    "rtl/ssc_write_queue.sv",
    "rtl/ssc_formatter.sv",
    "rtl/ssc_read_fifo.sv",
    "rtl/ssc_response.sv",
    "rtl/ssc_trainer.sv",
    "rtl/ssc_ring_node.sv",
    "rtl/ssc_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy_rx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "phy_rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ssc_tb",
    "files": [
      "rtl/ssc_fabric_port.sv",
      "rtl/ssc_request_xbar.sv",
      "rtl/ssc_response_xbar.sv",
      "rtl/ssc_ring_hub.sv",
      "rtl/ssc_top.sv",
      "tb/ssc_bench_pkg.sv",
      "tb/ssc_ref_model.sv",
      "tb/ssc_phy_model.sv",
      "tb/ssc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_ch0",
    "plusargs": [
      "+test=workload",
      "+test=banks4",
      "+test=latency",
      "+test=same_line",
      "+test=stall",
      "+test=resets",
      "+test=training",
      "+test=ring",
      "+test=random",
      "+test=random +seed=2",
      "+test=core_reset_slow_phy",
      "+test=rx_reset_slow_phy"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ssc_ref_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ssc_channel/config.mk",
    "sdc": [
      "constraints/ssc_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Spreadwing-SSC requirements",
      "Spreadwing-SSC architecture plan",
      "Design review of the architecture plan"
    ]
  }
}
