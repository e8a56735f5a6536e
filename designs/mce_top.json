{
  "top": "mce_top",
  "files": [
    "rtl/mce_clock_gate.sv",
    "rtl/mce_sram_256x64.sv",
    "rtl/mce_sram_64x256.sv",
    "rtl/mce_bist_march.sv",
    "rtl/mce_bist_engine.sv",
    "rtl/mce_encode_lane.sv",
    "rtl/mce_encoder.sv",
    "rtl/mce_decode_lane.sv",
    "rtl/mce_decoder.sv",
    "rtl/mce_line_staging.sv",
    "rtl/mce_request_queue.sv",
    "rtl/mce_channel.sv",
    "rtl/mce_sync.sv",
    "rtl/mce_clock_mux.sv",
    "rtl/mce_async_flop.sv",
    "rtl/mce_clock_reset.sv",
    "rtl/mce_link_slice.sv",
    "rtl/mce_channel_registers.sv",
    "rtl/mce_ahb_regs.sv",
    "rtl/mce_tap.sv",
    "rtl/mce_bist_controller.sv",
    "rtl/mce_idle_controller.sv",
    "rtl/mce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "test_clk",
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mce_top_tb",
    "files": [
      "tb/mce_top_tb.sv"
    ],
    "inc": [
      "."
    ],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=resets",
      "+test=flush_reset",
      "+test=tap",
      "+test=bist +mem_fault=u_channel1.u_write_staging +mem_fault_bit=37",
      "+test=bist_reset +mem_fault=u_read_staging +mem_fault_bit=200 +limit=45000",
      "+test=bist_faults +mem_fault=u_meta_way0,u_meta_way1,u_tag,u_write_staging,u_read_staging +mem_fault_bit=63 +limit=30000",
      "+test=idle",
      "+test=registers",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mce_format.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "mce_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mce_top.mk",
    "sdc": [
      "sdc/mce_top/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decode_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
