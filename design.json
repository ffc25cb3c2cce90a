{
  "top": "lubina_rob",
  "files": [
    "rtl/common/lubina_pkg.sv",
    "rtl/common/[!l]*.sv",
    "rtl/mem/*.sv",
    "rtl/port/*.sv",
    "rtl/top/*.sv",
    "sim/macros/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "p0_rx_a_clk",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "p0_rx_b_clk",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "p1_rx_a_clk",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "p1_rx_b_clk",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "p2_rx_a_clk",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "p2_rx_b_clk",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "p3_rx_a_clk",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "p3_rx_b_clk",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "p4_rx_a_clk",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "p4_rx_b_clk",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "p5_rx_a_clk",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "p5_rx_b_clk",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "p6_rx_a_clk",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "p6_rx_b_clk",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "p7_rx_a_clk",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "p7_rx_b_clk",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p0_rx_a_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p0_rx_b_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p1_rx_a_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p1_rx_b_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p2_rx_a_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p2_rx_b_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p3_rx_a_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p3_rx_b_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p4_rx_a_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p4_rx_b_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p5_rx_a_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p5_rx_b_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p6_rx_a_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p6_rx_b_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p7_rx_a_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p7_rx_b_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lubina_rob_tb",
    "files": [
      "tb/lubina_tb_pkg.sv",
      "tb/die_model.sv",
      "tb/fabric_model.sv",
      "tb/lubina_rob_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/flit_vectors.hex"
    ],
    "seconds": 6,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=drain",
      "+test=latency",
      "+test=fill",
      "+test=order",
      "+test=stall",
      "+test=rx_errors",
      "+test=resets",
      "+test=apb",
      "+test=grants",
      "+test=ppm",
      "+test=session"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/*.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "rob_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lubina_rob/settings.tcl",
    "sdc": [
      "constraints/lubina_rob/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
