{
  "top": "pfe_bank",
  "files": [
    "rtl/pfe_pkg.sv",
    "rtl/pfe_clock_gate.sv",
    "rtl/pfe_bank_lookup.sv",
    "rtl/pfe_bank_array.sv",
    "rtl/pfe_bank_queues.sv",
    "rtl/pfe_bank_bidder.sv",
    "rtl/pfe_bank_issue.sv",
    "rtl/pfe_bank_chains.sv",
    "rtl/pfe_request_buffer.sv",
    "rtl/pfe_bank.sv",
    "macros/fakeregfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "pfe_tb",
    "files": [
      "rtl/pfe_sync.sv",
      "rtl/pfe_reset_sync.sv",
      "rtl/pfe_ring_node.sv",
      "rtl/pfe_regfile.sv",
      "rtl/pfe_desc_queue.sv",
      "rtl/pfe_bank_hash.sv",
      "rtl/pfe_walker_rows.sv",
      "rtl/pfe_walker_lines.sv",
      "rtl/pfe_walker.sv",
      "rtl/pfe_tracker.sv",
      "rtl/pfe_arbiter.sv",
      "rtl/pfe_l2_port.sv",
      "rtl/pfe_top.sv",
      "tb/pfe_tb_pkg.sv",
      "tb/pfe_tb_if.sv",
      "tb/pfe_tb_bench.sv",
      "tb/pfe_tb_tests.sv",
      "tb/pfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=shapes",
      "+test=overlap",
      "+test=third_tile",
      "+test=merges",
      "+test=chains",
      "+test=starve",
      "+test=full",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2 +resets=1"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40
  },
  "spec": "doc/specification.rst",
  "model": "model/pfe_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/pfe_bank.tcl",
    "sdc": [
      "constraints/pfe_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
