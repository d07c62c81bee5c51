{
  "top": "enping_top",
  "files": [
    "rtl/enping_pkg.sv",
    "rtl/enping_group_pkg.sv",
    "rtl/enping_reset_sync.sv",
    "rtl/enping_sync.sv",
    "rtl/enping_clock_gate.sv",
    "rtl/enping_ring_node.sv",
    "rtl/enping_sram_256x128.sv",
    "rtl/enping_rf_128x64.sv",
    "rtl/enping_crc32.sv",
    "rtl/enping_ingress.sv",
    "rtl/enping_delay_buffer.sv",
    "rtl/enping_desc_queue.sv",
    "rtl/enping_desc_fetch.sv",
    "rtl/enping_stamp_compare.sv",
    "rtl/enping_stamp_table.sv",
    "rtl/enping_tracker.sv",
    "rtl/enping_switch_ctrl.sv",
    "rtl/enping_selector.sv",
    "rtl/enping_group_regs.sv",
    "rtl/enping_group.sv",
    "rtl/enping_packer_fifo.sv",
    "rtl/enping_packer_xbar.sv",
    "rtl/enping_packer_regs.sv",
    "rtl/enping_packer.sv",
    "rtl/enping_top_regs.sv",
    "rtl/enping_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "enping_tb",
    "files": [
      "tb/enping_tb_pkg.sv",
      "tb/enping_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/packet_sizes.hex",
      "tests/cases/stamp_cases.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=errors",
      "+test=holdoff",
      "+test=long_packets",
      "+test=random",
      "+test=resets",
      "+test=ring",
      "+test=stall",
      "+test=wrap",
      "+test=model",
      "+test=full_load"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "enping_group",
    "enping_packer"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/enping_top/setup.tcl",
    "sdc": [
      "constraints/enping_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
