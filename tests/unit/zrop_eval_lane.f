sim/ICGx1_ASAP7_75t_L.v
rtl/common/zrop_clock_gate.sv
rtl/tile/zrop_eval_lzc.sv
rtl/tile/zrop_eval_unpack.sv
rtl/tile/zrop_eval_product.sv
rtl/tile/zrop_eval_anchor.sv
rtl/tile/zrop_eval_special.sv
rtl/tile/zrop_eval_align.sv
rtl/tile/zrop_eval_normalize.sv
rtl/tile/zrop_eval_round.sv
rtl/tile/zrop_eval_lane.sv
tests/unit/zrop_eval_lane_tb.sv
