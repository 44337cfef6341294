{
  "top": "grafton_trk",
  "files": [
    "rtl/trk_pkg.sv",
    "rtl/trk_sync.sv",
    "rtl/trk_reset_sync.sv",
    "rtl/trk_clock_gate.sv",
    "rtl/trk_clock_mux.sv",
    "rtl/trk_mem_rf64.sv",
    "rtl/trk_engine.sv",
    "rtl/trk_lane_fifo.sv",
    "rtl/trk_lane_deskew.sv",
    "rtl/trk_lane_writer.sv",
    "rtl/trk_lane_sequencer.sv",
    "rtl/trk_lane_context.sv",
    "rtl/trk_lane_control.sv",
    "rtl/trk_lane_dump.sv",
    "rtl/trk_lane_refill.sv",
    "rtl/trk_lane.sv",
    "rtl/trk_mem_rf128.sv",
    "rtl/trk_mem_sp128.sv",
    "rtl/trk_mem_sp256.sv",
    "rtl/trk_cordic.sv",
    "rtl/trk_multiplier.sv",
    "rtl/trk_loop_weight.sv",
    "rtl/trk_loop_engine.sv",
    "rtl/trk_dump_arbiter.sv",
    "rtl/trk_loop.sv",
    "rtl/trk_host_skid.sv",
    "rtl/trk_host_queue.sv",
    "rtl/trk_host_registers.sv",
    "rtl/trk_host_bridge.sv",
    "rtl/trk_host_ahb.sv",
    "rtl/trk_host.sv",
    "rtl/trk_deskew.sv",
    "rtl/trk_code_fetch.sv",
    "rtl/trk_command.sv",
    "rtl/trk_top_fifo.sv",
    "rtl/trk_top_merge.sv",
    "rtl/trk_top_stage.sv",
    "rtl/grafton_trk.sv"
  ],
  "defines": [
    "TRK_ENGINES=4"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lane_clk0",
      "period_ns": 12.218,
      "target_ns": 12.218
    },
    {
      "port": "lane_clk1",
      "period_ns": 12.218,
      "target_ns": 12.218
    },
    {
      "port": "lane_clk2",
      "period_ns": 12.218,
      "target_ns": 12.218
    },
    {
      "port": "lane_clk3",
      "period_ns": 12.218,
      "target_ns": 12.218
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "grafton_trk_tb",
    "files": [
      "tb/grafton_trk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=align +seed=2",
      "+test=mixed +seed=3",
      "+test=burst +seed=4",
      "+test=core_reset +seed=5",
      "+test=lanes +seed=6 +lead=16",
      "+test=lanes +seed=7 +lead=5",
      "+test=link +seed=8",
      "+test=registers +seed=9",
      "+test=channels +seed=11",
      "+test=restart +seed=12",
      "+test=dropout +seed=13"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "TRK_ENGINES=4"
    ]
  },
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_256x256",
    "trk_lane"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/grafton_trk.func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/spec.rst",
  "model": "model/trk_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Galileo L1 civil receiver tracking loops' architecture"
    ]
  }
}
