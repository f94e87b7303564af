{
  "top": "zrop",
  "files": [
    "rtl/common/zrop_clock_gate.sv",
    "rtl/common/zrop_sync.sv",
    "rtl/tile/zrop_eval_align.sv",
    "rtl/tile/zrop_eval_anchor.sv",
    "rtl/tile/zrop_eval_lane.sv",
    "rtl/tile/zrop_eval_lzc.sv",
    "rtl/tile/zrop_eval_normalize.sv",
    "rtl/tile/zrop_eval_product.sv",
    "rtl/tile/zrop_eval_round.sv",
    "rtl/tile/zrop_eval_special.sv",
    "rtl/tile/zrop_eval_unpack.sv",
    "rtl/tile/zrop_tile.sv",
    "rtl/tile/zrop_tile_bound.sv",
    "rtl/tile/zrop_tile_compare.sv",
    "rtl/tile/zrop_tile_context.sv",
    "rtl/tile/zrop_tile_control.sv",
    "rtl/tile/zrop_tile_issue.sv",
    "rtl/tile/zrop_tile_offsets.sv",
    "rtl/tile/zrop_tile_queue.sv",
    "rtl/tile/zrop_tile_sram.sv",
    "rtl/tile/zrop_tile_tags.sv",
    "rtl/top/zrop.sv",
    "rtl/top/zrop_apb.sv",
    "rtl/top/zrop_bound_merger.sv",
    "rtl/top/zrop_cache_bank.sv",
    "rtl/top/zrop_evict_buffer.sv",
    "rtl/top/zrop_feeder.sv",
    "rtl/top/zrop_input_stage.sv",
    "rtl/top/zrop_line_address.sv",
    "rtl/top/zrop_plane_buffer.sv",
    "rtl/top/zrop_read_unit.sv",
    "rtl/top/zrop_registers.sv",
    "rtl/top/zrop_reset.sv",
    "rtl/top/zrop_result_collector.sv"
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
      "model/zrop_ref_pkg.sv",
      "tb/zrop_tb_pkg.sv",
      "tb/zrop_traffic_pkg.sv",
      "tb/zrop_scoreboard_pkg.sv",
      "tb/zrop_mem_model.sv",
      "tb/zrop_apb_master.sv",
      "tb/zrop_tb.sv"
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
      "+test=apb +then=apb_core_reset",
      "+test=core_reset",
      "+test=apb_reset +then=wake",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=latency"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/zrop_ref_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "zrop_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/zrop.sdc"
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
