{
  "top": "iecc",
  "files": [
    "rtl/iecc.sv",
    "rtl/iecc_apb.sv",
    "rtl/iecc_bank.sv",
    "rtl/iecc_bank_data_port.sv",
    "rtl/iecc_bank_flush.sv",
    "rtl/iecc_bank_lines.sv",
    "rtl/iecc_bank_miss_entry.sv",
    "rtl/iecc_bank_pipeline.sv",
    "rtl/iecc_bank_writeback.sv",
    "rtl/iecc_chan.sv",
    "rtl/iecc_chan_fifo.sv",
    "rtl/iecc_clock_ctrl.sv",
    "rtl/iecc_clock_gate.sv",
    "rtl/iecc_clock_mux.sv",
    "rtl/iecc_data_ram.sv",
    "rtl/iecc_decode.sv",
    "rtl/iecc_error_report.sv",
    "rtl/iecc_hsiao_correct.sv",
    "rtl/iecc_hsiao_encode.sv",
    "rtl/iecc_ingress.sv",
    "rtl/iecc_input_ring.sv",
    "rtl/iecc_issue.sv",
    "rtl/iecc_miss_buffer.sv",
    "rtl/iecc_op_former.sv",
    "rtl/iecc_op_send.sv",
    "rtl/iecc_output_stage.sv",
    "rtl/iecc_power_ctrl.sv",
    "rtl/iecc_read_tracker.sv",
    "rtl/iecc_regs.sv",
    "rtl/iecc_request_queue.sv",
    "rtl/iecc_reset_sync.sv",
    "rtl/iecc_result_store.sv",
    "rtl/iecc_rmw.sv",
    "rtl/iecc_sync.sv",
    "rtl/iecc_tag_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mclk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "mrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iecc_tb",
    "files": [
      "tb/iecc_tb_pkg.sv",
      "tb/iecc_tb_apb.sv",
      "tb/iecc_tb_dram.sv",
      "tb/iecc_tb_fabric.sv",
      "tb/iecc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=miss",
      "+test=partial",
      "+test=errors +then=stray_beat",
      "+test=sleep",
      "+test=flush +then=flush_race",
      "+test=mreset",
      "+test=preset",
      "+test=resets",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/iecc_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_32x46",
    "iecc_chan"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/iecc/config.mk",
    "sdc": [
      "constraints/iecc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
