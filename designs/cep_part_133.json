{
  "top": "cep_part",
  "files": [
    "rtl/cep_pkg.sv",
    "rtl/cep_sync.sv",
    "rtl/cep_reset_sync.sv",
    "rtl/cep_clock_gate.sv",
    "rtl/cep_sram_512x64.sv",
    "rtl/cep_ptr_interp.sv",
    "rtl/cep_packetizer.sv",
    "rtl/cep_depacketizer.sv",
    "rtl/cep_jitter_buffer.sv",
    "rtl/cep_buffer_mgr.sv",
    "rtl/cep_ptr_gen.sv",
    "rtl/cep_line_out.sv",
    "rtl/cep_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cep_part_tb",
    "files": [
      "tb/part_tb_pkg.sv",
      "tb/part_rx_model_pkg.sv",
      "tb/part_tx_model_pkg.sv",
      "tb/part_line_source.sv",
      "tb/part_line_sink.sv",
      "tb/part_ingress_driver.sv",
      "tb/part_egress_monitor.sv",
      "tb/part_event_monitor.sv",
      "tb/cep_part_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=tx_sts1",
      "+test=tx_vc4",
      "+test=tx_pointer",
      "+test=egress_stall",
      "+test=rx_sts1",
      "+test=rx_vc4",
      "+test=rx_order",
      "+test=rx_restart",
      "+test=rx_outage",
      "+test=justification",
      "+test=reset_cfg",
      "+test=rx_cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cep_ref.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cep_part/config.mk",
    "sdc": [
      "constraints/cep_part_133_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
