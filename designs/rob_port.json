{
  "top": "rob_port",
  "files": [
    "rtl/common/lubina_pkg.sv",
    "rtl/common/[!l]*.sv",
    "rtl/port/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rx_a_clk",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_b_clk",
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
      "port": "rx_a_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rx_b_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lubina_rob_tb",
    "files": [
      "rtl/mem/*.sv",
      "rtl/top/*.sv",
      "sim/macros/*.v",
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
    "instance": "dut.u_port0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rob_port/settings.tcl",
    "sdc": [
      "constraints/rob_port/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
