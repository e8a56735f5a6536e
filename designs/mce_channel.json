{
  "top": "mce_channel",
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
    "rtl/mce_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mce_channel_tb",
    "files": [
      "tb/mce_channel_tb.sv"
    ],
    "inc": [
      "."
    ],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=hazards",
      "+test=raw_stream",
      "+test=region",
      "+test=resets",
      "+test=bist",
      "+test=rqueue"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mce_format.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mce_channel.mk",
    "sdc": [
      "sdc/mce_channel/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
