{
  "top": "cep_top",
  "files": [
    "rtl/cep_pkg.sv",
    "rtl/cep_sync.sv",
    "rtl/cep_reset_sync.sv",
    "rtl/cep_clock_gate.sv",
    "rtl/cep_sram_512x64.sv",
    "rtl/cep_sram_64x64.sv",
    "rtl/cep_ptr_interp.sv",
    "rtl/cep_packetizer.sv",
    "rtl/cep_depacketizer.sv",
    "rtl/cep_jitter_buffer.sv",
    "rtl/cep_buffer_mgr.sv",
    "rtl/cep_ptr_gen.sv",
    "rtl/cep_line_out.sv",
    "rtl/cep_part.sv",
    "rtl/cep_apb.sv",
    "rtl/cep_regs.sv",
    "rtl/cep_part_regs.sv",
    "rtl/cep_dispatch.sv",
    "rtl/cep_egress.sv",
    "rtl/cep_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "cep_top_tb",
    "files": [
      "tb/top_pkg.sv",
      "tb/top_line_source.sv",
      "tb/top_line_sink.sv",
      "tb/cep_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 36,
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=txptr",
      "+test=seqjump",
      "+test=order",
      "+test=justify",
      "+test=concat",
      "+test=registers",
      "+test=resets",
      "+test=disable",
      "+test=drops",
      "+test=follow"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cep_ref.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "cep_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cep_top/config.mk",
    "sdc": [
      "constraints/cep_top_133_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packet_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
