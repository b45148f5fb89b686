{
  "top": "lifford_ord",
  "files": [
    "rtl/ord_cache_queue.sv",
    "rtl/ord_clock_gate.sv",
    "rtl/ord_clock_mux.sv",
    "rtl/ord_clock_reset.sv",
    "rtl/ord_egress.sv",
    "rtl/ord_event_handshake.sv",
    "rtl/ord_gray_count.sv",
    "rtl/ord_gray_decode.sv",
    "rtl/ord_ingress.sv",
    "rtl/ord_io_queue.sv",
    "rtl/ord_output_stage.sv",
    "rtl/ord_regs.sv",
    "rtl/ord_reset_handshake.sv",
    "rtl/ord_reset_sync.sv",
    "rtl/ord_scoreboard.sv",
    "rtl/ord_sideband_prefetch.sv",
    "rtl/ord_slot_return.sv",
    "rtl/ord_sram_128x64.sv",
    "rtl/ord_sram_64x64.sv",
    "rtl/ord_sync.sv",
    "rtl/ord_watermark.sv",
    "rtl/ord_writepull_queue.sv",
    "rtl/lifford_ord.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fclk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "lclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fclk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cclk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "por_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lifford_ord_tb",
    "files": [
      "rtl/models/fakeregfile_128x64.sv",
      "rtl/models/fakeregfile_64x64.sv",
      "tb/ord_tb_pkg.sv",
      "tb/ord_tb_fabric.sv",
      "tb/ord_tb_link.sv",
      "tb/ord_tb_axi.sv",
      "tb/lifford_ord_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering",
      "+test=epochs",
      "+test=resets",
      "+test=reset_random",
      "+test=errors",
      "+test=registers",
      "+test=backpressure",
      "+test=writes_bound",
      "+test=writes_127",
      "+test=split_rsp"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ord_tb_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lifford_ord_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbyte_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}