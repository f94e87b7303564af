{
  "top": "zrop",
  "files": [
    "build/eco/tree/rtl/common/zrop_clock_gate.sv",
    "build/eco/tree/rtl/common/zrop_sync.sv",
    "build/eco/tree/rtl/tile/zrop_eval_align.sv",
    "build/eco/tree/rtl/tile/zrop_eval_anchor.sv",
    "build/eco/tree/rtl/tile/zrop_eval_lane.sv",
    "build/eco/tree/rtl/tile/zrop_eval_lzc.sv",
    "build/eco/tree/rtl/tile/zrop_eval_normalize.sv",
    "build/eco/tree/rtl/tile/zrop_eval_product.sv",
    "build/eco/tree/rtl/tile/zrop_eval_round.sv",
    "build/eco/tree/rtl/tile/zrop_eval_special.sv",
    "build/eco/tree/rtl/tile/zrop_eval_unpack.sv",
    "build/eco/tree/rtl/tile/zrop_tile.sv",
    "build/eco/tree/rtl/tile/zrop_tile_bound.sv",
    "build/eco/tree/rtl/tile/zrop_tile_compare.sv",
    "build/eco/tree/rtl/tile/zrop_tile_context.sv",
    "build/eco/tree/rtl/tile/zrop_tile_control.sv",
    "build/eco/tree/rtl/tile/zrop_tile_issue.sv",
    "build/eco/tree/rtl/tile/zrop_tile_offsets.sv",
    "build/eco/tree/rtl/tile/zrop_tile_queue.sv",
    "build/eco/tree/rtl/tile/zrop_tile_sram.sv",
    "build/eco/tree/rtl/tile/zrop_tile_tags.sv",
    "build/eco/tree/rtl/top/zrop.sv",
    "build/eco/tree/rtl/top/zrop_apb.sv",
    "build/eco/tree/rtl/top/zrop_bound_merger.sv",
    "build/eco/tree/rtl/top/zrop_cache_bank.sv",
    "build/eco/tree/rtl/top/zrop_evict_buffer.sv",
    "build/eco/tree/rtl/top/zrop_feeder.sv",
    "build/eco/tree/rtl/top/zrop_input_stage.sv",
    "build/eco/tree/rtl/top/zrop_line_address.sv",
    "build/eco/tree/rtl/top/zrop_plane_buffer.sv",
    "build/eco/tree/rtl/top/zrop_read_unit.sv",
    "build/eco/tree/rtl/top/zrop_registers.sv",
    "build/eco/tree/rtl/top/zrop_reset.sv",
    "build/eco/tree/rtl/top/zrop_result_collector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "zrop_tb",
    "files": [
      "build/eco/tree/model/zrop_ref_pkg.sv",
      "build/eco/tree/tb/zrop_tb_pkg.sv",
      "build/eco/tree/tb/zrop_traffic_pkg.sv",
      "build/eco/tree/tb/zrop_scoreboard_pkg.sv",
      "build/eco/tree/tb/zrop_mem_model.sv",
      "build/eco/tree/tb/zrop_apb_master.sv",
      "build/eco/tree/tb/zrop_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=misses",
      "+test=functions",
      "+test=planes",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset +then=wake",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=latency"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/tree/model/zrop_ref_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "zrop_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "build/eco/tree/constraints/zrop.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
