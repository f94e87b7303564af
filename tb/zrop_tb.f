--timescale 1ns/1ps
sim/ICGx1_ASAP7_75t_L.v
sim/fakeram7_128x64.v
sim/fakeram_256x128.v
rtl/common/zrop_clock_gate.sv
rtl/common/zrop_sync.sv
rtl/tile/zrop_eval_align.sv
rtl/tile/zrop_eval_anchor.sv
rtl/tile/zrop_eval_lane.sv
rtl/tile/zrop_eval_lzc.sv
rtl/tile/zrop_eval_normalize.sv
rtl/tile/zrop_eval_product.sv
rtl/tile/zrop_eval_round.sv
rtl/tile/zrop_eval_special.sv
rtl/tile/zrop_eval_unpack.sv
rtl/tile/zrop_tile.sv
rtl/tile/zrop_tile_bound.sv
rtl/tile/zrop_tile_compare.sv
rtl/tile/zrop_tile_context.sv
rtl/tile/zrop_tile_control.sv
rtl/tile/zrop_tile_issue.sv
rtl/tile/zrop_tile_offsets.sv
rtl/tile/zrop_tile_queue.sv
rtl/tile/zrop_tile_sram.sv
rtl/tile/zrop_tile_tags.sv
rtl/top/zrop.sv
rtl/top/zrop_apb.sv
rtl/top/zrop_bound_merger.sv
rtl/top/zrop_cache_bank.sv
rtl/top/zrop_evict_buffer.sv
rtl/top/zrop_feeder.sv
rtl/top/zrop_input_stage.sv
rtl/top/zrop_line_address.sv
rtl/top/zrop_plane_buffer.sv
rtl/top/zrop_read_unit.sv
rtl/top/zrop_registers.sv
rtl/top/zrop_reset.sv
rtl/top/zrop_result_collector.sv
model/zrop_ref_pkg.sv
tb/zrop_tb_pkg.sv
tb/zrop_traffic_pkg.sv
tb/zrop_scoreboard_pkg.sv
tb/zrop_mem_model.sv
tb/zrop_apb_master.sv
tb/zrop_tb.sv
