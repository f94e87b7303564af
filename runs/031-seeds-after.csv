run,plusargs,seed,period_ns,verdict,cycles,seconds,error,log
workload,+test=workload,signoff,0.889,PASS,,0.6,,build/seeds-final2/logs/workload_signoff_0.889.log
workload,+test=workload +seed=1,1,0.889,PASS,,0.6,,build/seeds-final2/logs/workload_1_0.889.log
workload,+test=workload +seed=2,2,0.889,PASS,,0.6,,build/seeds-final2/logs/workload_2_0.889.log
workload,+test=workload +seed=3,3,0.889,PASS,,0.6,,build/seeds-final2/logs/workload_3_0.889.log
workload,+test=workload +seed=4,4,0.889,PASS,,0.6,,build/seeds-final2/logs/workload_4_0.889.log
workload,+test=workload +seed=5,5,0.889,PASS,,0.6,,build/seeds-final2/logs/workload_5_0.889.log
workload,+test=workload +seed=6,6,0.889,PASS,,0.6,,build/seeds-final2/logs/workload_6_0.889.log
workload,+test=workload +seed=7,7,0.889,PASS,,0.6,,build/seeds-final2/logs/workload_7_0.889.log
workload,+test=workload +seed=8,8,0.889,PASS,,0.6,,build/seeds-final2/logs/workload_8_0.889.log
workload,+test=workload +seed=9,9,0.889,PASS,,0.6,,build/seeds-final2/logs/workload_9_0.889.log
workload,+test=workload +seed=10,10,0.889,PASS,,0.6,,build/seeds-final2/logs/workload_10_0.889.log
workload,+test=workload +seed=11,11,0.889,PASS,,0.6,,build/seeds-final2/logs/workload_11_0.889.log
workload,+test=workload +seed=12,12,0.889,PASS,,0.6,,build/seeds-final2/logs/workload_12_0.889.log
workload,+test=workload +seed=13,13,0.889,PASS,,0.6,,build/seeds-final2/logs/workload_13_0.889.log
workload,+test=workload +seed=14,14,0.889,PASS,,0.6,,build/seeds-final2/logs/workload_14_0.889.log
workload,+test=workload +seed=15,15,0.889,PASS,,0.6,,build/seeds-final2/logs/workload_15_0.889.log
workload,+test=workload +seed=16,16,0.889,PASS,,0.6,,build/seeds-final2/logs/workload_16_0.889.log
workload,+test=workload +seed=17,17,0.889,PASS,,0.6,,build/seeds-final2/logs/workload_17_0.889.log
workload,+test=workload +seed=18,18,0.889,PASS,,0.6,,build/seeds-final2/logs/workload_18_0.889.log
workload,+test=workload +seed=19,19,0.889,PASS,,0.6,,build/seeds-final2/logs/workload_19_0.889.log
workload,+test=workload +seed=20,20,0.889,PASS,,0.6,,build/seeds-final2/logs/workload_20_0.889.log
quarter,+test=quarter,signoff,0.889,PASS,,0.6,,build/seeds-final2/logs/quarter_signoff_0.889.log
quarter,+test=quarter +seed=1,1,0.889,PASS,,0.6,,build/seeds-final2/logs/quarter_1_0.889.log
quarter,+test=quarter +seed=2,2,0.889,PASS,,0.6,,build/seeds-final2/logs/quarter_2_0.889.log
quarter,+test=quarter +seed=3,3,0.889,PASS,,0.6,,build/seeds-final2/logs/quarter_3_0.889.log
quarter,+test=quarter +seed=4,4,0.889,PASS,,0.7,,build/seeds-final2/logs/quarter_4_0.889.log
quarter,+test=quarter +seed=5,5,0.889,PASS,,0.6,,build/seeds-final2/logs/quarter_5_0.889.log
quarter,+test=quarter +seed=6,6,0.889,PASS,,0.6,,build/seeds-final2/logs/quarter_6_0.889.log
quarter,+test=quarter +seed=7,7,0.889,PASS,,0.6,,build/seeds-final2/logs/quarter_7_0.889.log
quarter,+test=quarter +seed=8,8,0.889,PASS,,0.6,,build/seeds-final2/logs/quarter_8_0.889.log
quarter,+test=quarter +seed=9,9,0.889,PASS,,0.7,,build/seeds-final2/logs/quarter_9_0.889.log
quarter,+test=quarter +seed=10,10,0.889,PASS,,0.6,,build/seeds-final2/logs/quarter_10_0.889.log
quarter,+test=quarter +seed=11,11,0.889,PASS,,0.6,,build/seeds-final2/logs/quarter_11_0.889.log
quarter,+test=quarter +seed=12,12,0.889,PASS,,0.6,,build/seeds-final2/logs/quarter_12_0.889.log
quarter,+test=quarter +seed=13,13,0.889,PASS,,0.6,,build/seeds-final2/logs/quarter_13_0.889.log
quarter,+test=quarter +seed=14,14,0.889,PASS,,0.6,,build/seeds-final2/logs/quarter_14_0.889.log
quarter,+test=quarter +seed=15,15,0.889,PASS,,0.6,,build/seeds-final2/logs/quarter_15_0.889.log
quarter,+test=quarter +seed=16,16,0.889,PASS,,0.6,,build/seeds-final2/logs/quarter_16_0.889.log
quarter,+test=quarter +seed=17,17,0.889,PASS,,0.6,,build/seeds-final2/logs/quarter_17_0.889.log
quarter,+test=quarter +seed=18,18,0.889,PASS,,0.6,,build/seeds-final2/logs/quarter_18_0.889.log
quarter,+test=quarter +seed=19,19,0.889,PASS,,0.6,,build/seeds-final2/logs/quarter_19_0.889.log
quarter,+test=quarter +seed=20,20,0.889,PASS,,0.6,,build/seeds-final2/logs/quarter_20_0.889.log
idle,+test=idle,signoff,0.889,PASS,,0.0,,build/seeds-final2/logs/idle_signoff_0.889.log
idle,+test=idle +seed=1,1,0.889,PASS,,0.0,,build/seeds-final2/logs/idle_1_0.889.log
idle,+test=idle +seed=2,2,0.889,PASS,,0.0,,build/seeds-final2/logs/idle_2_0.889.log
idle,+test=idle +seed=3,3,0.889,PASS,,0.0,,build/seeds-final2/logs/idle_3_0.889.log
idle,+test=idle +seed=4,4,0.889,PASS,,0.0,,build/seeds-final2/logs/idle_4_0.889.log
idle,+test=idle +seed=5,5,0.889,PASS,,0.0,,build/seeds-final2/logs/idle_5_0.889.log
idle,+test=idle +seed=6,6,0.889,PASS,,0.0,,build/seeds-final2/logs/idle_6_0.889.log
idle,+test=idle +seed=7,7,0.889,PASS,,0.0,,build/seeds-final2/logs/idle_7_0.889.log
idle,+test=idle +seed=8,8,0.889,PASS,,0.0,,build/seeds-final2/logs/idle_8_0.889.log
idle,+test=idle +seed=9,9,0.889,PASS,,0.0,,build/seeds-final2/logs/idle_9_0.889.log
idle,+test=idle +seed=10,10,0.889,PASS,,0.0,,build/seeds-final2/logs/idle_10_0.889.log
idle,+test=idle +seed=11,11,0.889,PASS,,0.0,,build/seeds-final2/logs/idle_11_0.889.log
idle,+test=idle +seed=12,12,0.889,PASS,,0.0,,build/seeds-final2/logs/idle_12_0.889.log
idle,+test=idle +seed=13,13,0.889,PASS,,0.0,,build/seeds-final2/logs/idle_13_0.889.log
idle,+test=idle +seed=14,14,0.889,PASS,,0.0,,build/seeds-final2/logs/idle_14_0.889.log
idle,+test=idle +seed=15,15,0.889,PASS,,0.0,,build/seeds-final2/logs/idle_15_0.889.log
idle,+test=idle +seed=16,16,0.889,PASS,,0.0,,build/seeds-final2/logs/idle_16_0.889.log
idle,+test=idle +seed=17,17,0.889,PASS,,0.0,,build/seeds-final2/logs/idle_17_0.889.log
idle,+test=idle +seed=18,18,0.889,PASS,,0.0,,build/seeds-final2/logs/idle_18_0.889.log
idle,+test=idle +seed=19,19,0.889,PASS,,0.0,,build/seeds-final2/logs/idle_19_0.889.log
idle,+test=idle +seed=20,20,0.889,PASS,,0.0,,build/seeds-final2/logs/idle_20_0.889.log
misses,+test=misses,signoff,0.889,PASS,,1.1,,build/seeds-final2/logs/misses_signoff_0.889.log
misses,+test=misses +seed=1,1,0.889,PASS,,1.0,,build/seeds-final2/logs/misses_1_0.889.log
misses,+test=misses +seed=2,2,0.889,PASS,,1.0,,build/seeds-final2/logs/misses_2_0.889.log
misses,+test=misses +seed=3,3,0.889,PASS,,1.0,,build/seeds-final2/logs/misses_3_0.889.log
misses,+test=misses +seed=4,4,0.889,PASS,,1.0,,build/seeds-final2/logs/misses_4_0.889.log
misses,+test=misses +seed=5,5,0.889,PASS,,1.0,,build/seeds-final2/logs/misses_5_0.889.log
misses,+test=misses +seed=6,6,0.889,PASS,,1.0,,build/seeds-final2/logs/misses_6_0.889.log
misses,+test=misses +seed=7,7,0.889,PASS,,1.1,,build/seeds-final2/logs/misses_7_0.889.log
misses,+test=misses +seed=8,8,0.889,PASS,,1.2,,build/seeds-final2/logs/misses_8_0.889.log
misses,+test=misses +seed=9,9,0.889,PASS,,1.0,,build/seeds-final2/logs/misses_9_0.889.log
misses,+test=misses +seed=10,10,0.889,PASS,,1.0,,build/seeds-final2/logs/misses_10_0.889.log
misses,+test=misses +seed=11,11,0.889,PASS,,1.0,,build/seeds-final2/logs/misses_11_0.889.log
misses,+test=misses +seed=12,12,0.889,PASS,,1.0,,build/seeds-final2/logs/misses_12_0.889.log
misses,+test=misses +seed=13,13,0.889,PASS,,1.0,,build/seeds-final2/logs/misses_13_0.889.log
misses,+test=misses +seed=14,14,0.889,PASS,,1.0,,build/seeds-final2/logs/misses_14_0.889.log
misses,+test=misses +seed=15,15,0.889,PASS,,1.1,,build/seeds-final2/logs/misses_15_0.889.log
misses,+test=misses +seed=16,16,0.889,PASS,,1.0,,build/seeds-final2/logs/misses_16_0.889.log
misses,+test=misses +seed=17,17,0.889,PASS,,1.0,,build/seeds-final2/logs/misses_17_0.889.log
misses,+test=misses +seed=18,18,0.889,PASS,,1.0,,build/seeds-final2/logs/misses_18_0.889.log
misses,+test=misses +seed=19,19,0.889,PASS,,1.1,,build/seeds-final2/logs/misses_19_0.889.log
misses,+test=misses +seed=20,20,0.889,PASS,,1.0,,build/seeds-final2/logs/misses_20_0.889.log
functions,+test=functions,signoff,0.889,PASS,,0.7,,build/seeds-final2/logs/functions_signoff_0.889.log
functions,+test=functions +seed=1,1,0.889,PASS,,0.7,,build/seeds-final2/logs/functions_1_0.889.log
functions,+test=functions +seed=2,2,0.889,PASS,,0.7,,build/seeds-final2/logs/functions_2_0.889.log
functions,+test=functions +seed=3,3,0.889,PASS,,0.7,,build/seeds-final2/logs/functions_3_0.889.log
functions,+test=functions +seed=4,4,0.889,PASS,,0.7,,build/seeds-final2/logs/functions_4_0.889.log
functions,+test=functions +seed=5,5,0.889,PASS,,0.7,,build/seeds-final2/logs/functions_5_0.889.log
functions,+test=functions +seed=6,6,0.889,PASS,,0.7,,build/seeds-final2/logs/functions_6_0.889.log
functions,+test=functions +seed=7,7,0.889,PASS,,0.7,,build/seeds-final2/logs/functions_7_0.889.log
functions,+test=functions +seed=8,8,0.889,PASS,,0.8,,build/seeds-final2/logs/functions_8_0.889.log
functions,+test=functions +seed=9,9,0.889,PASS,,0.7,,build/seeds-final2/logs/functions_9_0.889.log
functions,+test=functions +seed=10,10,0.889,PASS,,0.7,,build/seeds-final2/logs/functions_10_0.889.log
functions,+test=functions +seed=11,11,0.889,PASS,,0.7,,build/seeds-final2/logs/functions_11_0.889.log
functions,+test=functions +seed=12,12,0.889,PASS,,0.7,,build/seeds-final2/logs/functions_12_0.889.log
functions,+test=functions +seed=13,13,0.889,PASS,,0.7,,build/seeds-final2/logs/functions_13_0.889.log
functions,+test=functions +seed=14,14,0.889,PASS,,0.7,,build/seeds-final2/logs/functions_14_0.889.log
functions,+test=functions +seed=15,15,0.889,PASS,,0.8,,build/seeds-final2/logs/functions_15_0.889.log
functions,+test=functions +seed=16,16,0.889,PASS,,0.7,,build/seeds-final2/logs/functions_16_0.889.log
functions,+test=functions +seed=17,17,0.889,PASS,,0.7,,build/seeds-final2/logs/functions_17_0.889.log
functions,+test=functions +seed=18,18,0.889,PASS,,0.7,,build/seeds-final2/logs/functions_18_0.889.log
functions,+test=functions +seed=19,19,0.889,PASS,,0.7,,build/seeds-final2/logs/functions_19_0.889.log
functions,+test=functions +seed=20,20,0.889,PASS,,0.7,,build/seeds-final2/logs/functions_20_0.889.log
planes,+test=planes,signoff,0.889,PASS,,0.6,,build/seeds-final2/logs/planes_signoff_0.889.log
planes,+test=planes +seed=1,1,0.889,PASS,,0.5,,build/seeds-final2/logs/planes_1_0.889.log
planes,+test=planes +seed=2,2,0.889,PASS,,0.5,,build/seeds-final2/logs/planes_2_0.889.log
planes,+test=planes +seed=3,3,0.889,PASS,,0.6,,build/seeds-final2/logs/planes_3_0.889.log
planes,+test=planes +seed=4,4,0.889,PASS,,0.6,,build/seeds-final2/logs/planes_4_0.889.log
planes,+test=planes +seed=5,5,0.889,PASS,,0.6,,build/seeds-final2/logs/planes_5_0.889.log
planes,+test=planes +seed=6,6,0.889,PASS,,0.6,,build/seeds-final2/logs/planes_6_0.889.log
planes,+test=planes +seed=7,7,0.889,PASS,,0.5,,build/seeds-final2/logs/planes_7_0.889.log
planes,+test=planes +seed=8,8,0.889,PASS,,0.5,,build/seeds-final2/logs/planes_8_0.889.log
planes,+test=planes +seed=9,9,0.889,PASS,,0.5,,build/seeds-final2/logs/planes_9_0.889.log
planes,+test=planes +seed=10,10,0.889,PASS,,0.5,,build/seeds-final2/logs/planes_10_0.889.log
planes,+test=planes +seed=11,11,0.889,PASS,,0.5,,build/seeds-final2/logs/planes_11_0.889.log
planes,+test=planes +seed=12,12,0.889,PASS,,0.5,,build/seeds-final2/logs/planes_12_0.889.log
planes,+test=planes +seed=13,13,0.889,PASS,,0.5,,build/seeds-final2/logs/planes_13_0.889.log
planes,+test=planes +seed=14,14,0.889,PASS,,0.5,,build/seeds-final2/logs/planes_14_0.889.log
planes,+test=planes +seed=15,15,0.889,PASS,,0.5,,build/seeds-final2/logs/planes_15_0.889.log
planes,+test=planes +seed=16,16,0.889,PASS,,0.5,,build/seeds-final2/logs/planes_16_0.889.log
planes,+test=planes +seed=17,17,0.889,PASS,,0.5,,build/seeds-final2/logs/planes_17_0.889.log
planes,+test=planes +seed=18,18,0.889,PASS,,0.5,,build/seeds-final2/logs/planes_18_0.889.log
planes,+test=planes +seed=19,19,0.889,PASS,,0.6,,build/seeds-final2/logs/planes_19_0.889.log
planes,+test=planes +seed=20,20,0.889,PASS,,0.5,,build/seeds-final2/logs/planes_20_0.889.log
apb,+test=apb,signoff,0.889,PASS,,0.9,,build/seeds-final2/logs/apb_signoff_0.889.log
apb,+test=apb +seed=1,1,0.889,PASS,,0.9,,build/seeds-final2/logs/apb_1_0.889.log
apb,+test=apb +seed=2,2,0.889,PASS,,0.9,,build/seeds-final2/logs/apb_2_0.889.log
apb,+test=apb +seed=3,3,0.889,PASS,,0.9,,build/seeds-final2/logs/apb_3_0.889.log
apb,+test=apb +seed=4,4,0.889,PASS,,0.9,,build/seeds-final2/logs/apb_4_0.889.log
apb,+test=apb +seed=5,5,0.889,PASS,,0.9,,build/seeds-final2/logs/apb_5_0.889.log
apb,+test=apb +seed=6,6,0.889,PASS,,0.9,,build/seeds-final2/logs/apb_6_0.889.log
apb,+test=apb +seed=7,7,0.889,PASS,,1.0,,build/seeds-final2/logs/apb_7_0.889.log
apb,+test=apb +seed=8,8,0.889,PASS,,0.9,,build/seeds-final2/logs/apb_8_0.889.log
apb,+test=apb +seed=9,9,0.889,PASS,,1.0,,build/seeds-final2/logs/apb_9_0.889.log
apb,+test=apb +seed=10,10,0.889,PASS,,0.9,,build/seeds-final2/logs/apb_10_0.889.log
apb,+test=apb +seed=11,11,0.889,PASS,,1.0,,build/seeds-final2/logs/apb_11_0.889.log
apb,+test=apb +seed=12,12,0.889,PASS,,0.9,,build/seeds-final2/logs/apb_12_0.889.log
apb,+test=apb +seed=13,13,0.889,PASS,,0.9,,build/seeds-final2/logs/apb_13_0.889.log
apb,+test=apb +seed=14,14,0.889,PASS,,0.9,,build/seeds-final2/logs/apb_14_0.889.log
apb,+test=apb +seed=15,15,0.889,PASS,,1.0,,build/seeds-final2/logs/apb_15_0.889.log
apb,+test=apb +seed=16,16,0.889,PASS,,0.9,,build/seeds-final2/logs/apb_16_0.889.log
apb,+test=apb +seed=17,17,0.889,PASS,,0.9,,build/seeds-final2/logs/apb_17_0.889.log
apb,+test=apb +seed=18,18,0.889,PASS,,0.9,,build/seeds-final2/logs/apb_18_0.889.log
apb,+test=apb +seed=19,19,0.889,PASS,,0.9,,build/seeds-final2/logs/apb_19_0.889.log
apb,+test=apb +seed=20,20,0.889,PASS,,0.9,,build/seeds-final2/logs/apb_20_0.889.log
core_reset,+test=core_reset,signoff,0.889,PASS,,1.4,,build/seeds-final2/logs/core_reset_signoff_0.889.log
core_reset,+test=core_reset +seed=1,1,0.889,PASS,,1.3,,build/seeds-final2/logs/core_reset_1_0.889.log
core_reset,+test=core_reset +seed=2,2,0.889,PASS,,1.4,,build/seeds-final2/logs/core_reset_2_0.889.log
core_reset,+test=core_reset +seed=3,3,0.889,PASS,,1.4,,build/seeds-final2/logs/core_reset_3_0.889.log
core_reset,+test=core_reset +seed=4,4,0.889,PASS,,1.3,,build/seeds-final2/logs/core_reset_4_0.889.log
core_reset,+test=core_reset +seed=5,5,0.889,PASS,,1.3,,build/seeds-final2/logs/core_reset_5_0.889.log
core_reset,+test=core_reset +seed=6,6,0.889,PASS,,1.4,,build/seeds-final2/logs/core_reset_6_0.889.log
core_reset,+test=core_reset +seed=7,7,0.889,PASS,,1.3,,build/seeds-final2/logs/core_reset_7_0.889.log
core_reset,+test=core_reset +seed=8,8,0.889,PASS,,1.4,,build/seeds-final2/logs/core_reset_8_0.889.log
core_reset,+test=core_reset +seed=9,9,0.889,PASS,,1.3,,build/seeds-final2/logs/core_reset_9_0.889.log
core_reset,+test=core_reset +seed=10,10,0.889,PASS,,1.3,,build/seeds-final2/logs/core_reset_10_0.889.log
core_reset,+test=core_reset +seed=11,11,0.889,PASS,,1.3,,build/seeds-final2/logs/core_reset_11_0.889.log
core_reset,+test=core_reset +seed=12,12,0.889,PASS,,1.5,,build/seeds-final2/logs/core_reset_12_0.889.log
core_reset,+test=core_reset +seed=13,13,0.889,PASS,,1.3,,build/seeds-final2/logs/core_reset_13_0.889.log
core_reset,+test=core_reset +seed=14,14,0.889,PASS,,1.5,,build/seeds-final2/logs/core_reset_14_0.889.log
core_reset,+test=core_reset +seed=15,15,0.889,PASS,,1.3,,build/seeds-final2/logs/core_reset_15_0.889.log
core_reset,+test=core_reset +seed=16,16,0.889,PASS,,1.4,,build/seeds-final2/logs/core_reset_16_0.889.log
core_reset,+test=core_reset +seed=17,17,0.889,PASS,,1.3,,build/seeds-final2/logs/core_reset_17_0.889.log
core_reset,+test=core_reset +seed=18,18,0.889,PASS,,1.3,,build/seeds-final2/logs/core_reset_18_0.889.log
core_reset,+test=core_reset +seed=19,19,0.889,PASS,,1.3,,build/seeds-final2/logs/core_reset_19_0.889.log
core_reset,+test=core_reset +seed=20,20,0.889,PASS,,1.4,,build/seeds-final2/logs/core_reset_20_0.889.log
apb_reset +then,+test=apb_reset +then=wake,signoff,0.889,PASS,,0.3,,build/seeds-final2/logs/apb_reset_then_signoff_0.889.log
apb_reset +then,+test=apb_reset +then=wake +seed=1,1,0.889,PASS,,0.3,,build/seeds-final2/logs/apb_reset_then_1_0.889.log
apb_reset +then,+test=apb_reset +then=wake +seed=2,2,0.889,PASS,,0.3,,build/seeds-final2/logs/apb_reset_then_2_0.889.log
apb_reset +then,+test=apb_reset +then=wake +seed=3,3,0.889,PASS,,0.3,,build/seeds-final2/logs/apb_reset_then_3_0.889.log
apb_reset +then,+test=apb_reset +then=wake +seed=4,4,0.889,PASS,,0.3,,build/seeds-final2/logs/apb_reset_then_4_0.889.log
apb_reset +then,+test=apb_reset +then=wake +seed=5,5,0.889,PASS,,0.4,,build/seeds-final2/logs/apb_reset_then_5_0.889.log
apb_reset +then,+test=apb_reset +then=wake +seed=6,6,0.889,PASS,,0.3,,build/seeds-final2/logs/apb_reset_then_6_0.889.log
apb_reset +then,+test=apb_reset +then=wake +seed=7,7,0.889,PASS,,0.3,,build/seeds-final2/logs/apb_reset_then_7_0.889.log
apb_reset +then,+test=apb_reset +then=wake +seed=8,8,0.889,PASS,,0.3,,build/seeds-final2/logs/apb_reset_then_8_0.889.log
apb_reset +then,+test=apb_reset +then=wake +seed=9,9,0.889,PASS,,0.4,,build/seeds-final2/logs/apb_reset_then_9_0.889.log
apb_reset +then,+test=apb_reset +then=wake +seed=10,10,0.889,PASS,,0.4,,build/seeds-final2/logs/apb_reset_then_10_0.889.log
apb_reset +then,+test=apb_reset +then=wake +seed=11,11,0.889,PASS,,0.3,,build/seeds-final2/logs/apb_reset_then_11_0.889.log
apb_reset +then,+test=apb_reset +then=wake +seed=12,12,0.889,PASS,,0.3,,build/seeds-final2/logs/apb_reset_then_12_0.889.log
apb_reset +then,+test=apb_reset +then=wake +seed=13,13,0.889,PASS,,0.4,,build/seeds-final2/logs/apb_reset_then_13_0.889.log
apb_reset +then,+test=apb_reset +then=wake +seed=14,14,0.889,PASS,,0.4,,build/seeds-final2/logs/apb_reset_then_14_0.889.log
apb_reset +then,+test=apb_reset +then=wake +seed=15,15,0.889,PASS,,0.3,,build/seeds-final2/logs/apb_reset_then_15_0.889.log
apb_reset +then,+test=apb_reset +then=wake +seed=16,16,0.889,PASS,,0.4,,build/seeds-final2/logs/apb_reset_then_16_0.889.log
apb_reset +then,+test=apb_reset +then=wake +seed=17,17,0.889,PASS,,0.3,,build/seeds-final2/logs/apb_reset_then_17_0.889.log
apb_reset +then,+test=apb_reset +then=wake +seed=18,18,0.889,PASS,,0.3,,build/seeds-final2/logs/apb_reset_then_18_0.889.log
apb_reset +then,+test=apb_reset +then=wake +seed=19,19,0.889,PASS,,0.3,,build/seeds-final2/logs/apb_reset_then_19_0.889.log
apb_reset +then,+test=apb_reset +then=wake +seed=20,20,0.889,PASS,,0.3,,build/seeds-final2/logs/apb_reset_then_20_0.889.log
backpressure,+test=backpressure,signoff,0.889,PASS,,1.0,,build/seeds-final2/logs/backpressure_signoff_0.889.log
backpressure,+test=backpressure +seed=1,1,0.889,PASS,,1.1,,build/seeds-final2/logs/backpressure_1_0.889.log
backpressure,+test=backpressure +seed=2,2,0.889,PASS,,1.1,,build/seeds-final2/logs/backpressure_2_0.889.log
backpressure,+test=backpressure +seed=3,3,0.889,PASS,,1.1,,build/seeds-final2/logs/backpressure_3_0.889.log
backpressure,+test=backpressure +seed=4,4,0.889,PASS,,1.1,,build/seeds-final2/logs/backpressure_4_0.889.log
backpressure,+test=backpressure +seed=5,5,0.889,PASS,,1.2,,build/seeds-final2/logs/backpressure_5_0.889.log
backpressure,+test=backpressure +seed=6,6,0.889,PASS,,1.1,,build/seeds-final2/logs/backpressure_6_0.889.log
backpressure,+test=backpressure +seed=7,7,0.889,PASS,,1.1,,build/seeds-final2/logs/backpressure_7_0.889.log
backpressure,+test=backpressure +seed=8,8,0.889,PASS,,1.1,,build/seeds-final2/logs/backpressure_8_0.889.log
backpressure,+test=backpressure +seed=9,9,0.889,PASS,,1.1,,build/seeds-final2/logs/backpressure_9_0.889.log
backpressure,+test=backpressure +seed=10,10,0.889,PASS,,1.1,,build/seeds-final2/logs/backpressure_10_0.889.log
backpressure,+test=backpressure +seed=11,11,0.889,PASS,,1.0,,build/seeds-final2/logs/backpressure_11_0.889.log
backpressure,+test=backpressure +seed=12,12,0.889,PASS,,1.1,,build/seeds-final2/logs/backpressure_12_0.889.log
backpressure,+test=backpressure +seed=13,13,0.889,PASS,,1.1,,build/seeds-final2/logs/backpressure_13_0.889.log
backpressure,+test=backpressure +seed=14,14,0.889,PASS,,1.1,,build/seeds-final2/logs/backpressure_14_0.889.log
backpressure,+test=backpressure +seed=15,15,0.889,PASS,,1.1,,build/seeds-final2/logs/backpressure_15_0.889.log
backpressure,+test=backpressure +seed=16,16,0.889,PASS,,1.1,,build/seeds-final2/logs/backpressure_16_0.889.log
backpressure,+test=backpressure +seed=17,17,0.889,PASS,,1.2,,build/seeds-final2/logs/backpressure_17_0.889.log
backpressure,+test=backpressure +seed=18,18,0.889,PASS,,1.1,,build/seeds-final2/logs/backpressure_18_0.889.log
backpressure,+test=backpressure +seed=19,19,0.889,PASS,,1.0,,build/seeds-final2/logs/backpressure_19_0.889.log
backpressure,+test=backpressure +seed=20,20,0.889,PASS,,1.1,,build/seeds-final2/logs/backpressure_20_0.889.log
random,+test=random +seed=1,signoff,0.889,PASS,,0.8,,build/seeds-final2/logs/random_signoff_0.889.log
random,+test=random +seed=1,1,0.889,PASS,,0.9,,build/seeds-final2/logs/random_1_0.889.log
random,+test=random +seed=2,2,0.889,PASS,,1.1,,build/seeds-final2/logs/random_2_0.889.log
random,+test=random +seed=3,3,0.889,PASS,,0.8,,build/seeds-final2/logs/random_3_0.889.log
random,+test=random +seed=4,4,0.889,PASS,,0.7,,build/seeds-final2/logs/random_4_0.889.log
random,+test=random +seed=5,5,0.889,PASS,,1.0,,build/seeds-final2/logs/random_5_0.889.log
random,+test=random +seed=6,6,0.889,PASS,,1.2,,build/seeds-final2/logs/random_6_0.889.log
random,+test=random +seed=7,7,0.889,PASS,,1.0,,build/seeds-final2/logs/random_7_0.889.log
random,+test=random +seed=8,8,0.889,PASS,,1.0,,build/seeds-final2/logs/random_8_0.889.log
random,+test=random +seed=9,9,0.889,PASS,,0.9,,build/seeds-final2/logs/random_9_0.889.log
random,+test=random +seed=10,10,0.889,PASS,,1.0,,build/seeds-final2/logs/random_10_0.889.log
random,+test=random +seed=11,11,0.889,PASS,,0.6,,build/seeds-final2/logs/random_11_0.889.log
random,+test=random +seed=12,12,0.889,PASS,,1.1,,build/seeds-final2/logs/random_12_0.889.log
random,+test=random +seed=13,13,0.889,PASS,,0.8,,build/seeds-final2/logs/random_13_0.889.log
random,+test=random +seed=14,14,0.889,PASS,,0.9,,build/seeds-final2/logs/random_14_0.889.log
random,+test=random +seed=15,15,0.889,PASS,,0.9,,build/seeds-final2/logs/random_15_0.889.log
random,+test=random +seed=16,16,0.889,PASS,,0.7,,build/seeds-final2/logs/random_16_0.889.log
random,+test=random +seed=17,17,0.889,PASS,,1.1,,build/seeds-final2/logs/random_17_0.889.log
random,+test=random +seed=18,18,0.889,PASS,,1.2,,build/seeds-final2/logs/random_18_0.889.log
random,+test=random +seed=19,19,0.889,PASS,,0.7,,build/seeds-final2/logs/random_19_0.889.log
random,+test=random +seed=20,20,0.889,PASS,,0.9,,build/seeds-final2/logs/random_20_0.889.log
latency,+test=latency,signoff,0.889,PASS,,0.5,,build/seeds-final2/logs/latency_signoff_0.889.log
latency,+test=latency +seed=1,1,0.889,PASS,,0.6,,build/seeds-final2/logs/latency_1_0.889.log
latency,+test=latency +seed=2,2,0.889,PASS,,0.5,,build/seeds-final2/logs/latency_2_0.889.log
latency,+test=latency +seed=3,3,0.889,PASS,,0.5,,build/seeds-final2/logs/latency_3_0.889.log
latency,+test=latency +seed=4,4,0.889,PASS,,0.5,,build/seeds-final2/logs/latency_4_0.889.log
latency,+test=latency +seed=5,5,0.889,PASS,,0.5,,build/seeds-final2/logs/latency_5_0.889.log
latency,+test=latency +seed=6,6,0.889,PASS,,0.5,,build/seeds-final2/logs/latency_6_0.889.log
latency,+test=latency +seed=7,7,0.889,PASS,,0.5,,build/seeds-final2/logs/latency_7_0.889.log
latency,+test=latency +seed=8,8,0.889,PASS,,0.5,,build/seeds-final2/logs/latency_8_0.889.log
latency,+test=latency +seed=9,9,0.889,PASS,,0.5,,build/seeds-final2/logs/latency_9_0.889.log
latency,+test=latency +seed=10,10,0.889,PASS,,0.5,,build/seeds-final2/logs/latency_10_0.889.log
latency,+test=latency +seed=11,11,0.889,PASS,,0.5,,build/seeds-final2/logs/latency_11_0.889.log
latency,+test=latency +seed=12,12,0.889,PASS,,0.5,,build/seeds-final2/logs/latency_12_0.889.log
latency,+test=latency +seed=13,13,0.889,PASS,,0.5,,build/seeds-final2/logs/latency_13_0.889.log
latency,+test=latency +seed=14,14,0.889,PASS,,0.6,,build/seeds-final2/logs/latency_14_0.889.log
latency,+test=latency +seed=15,15,0.889,PASS,,0.5,,build/seeds-final2/logs/latency_15_0.889.log
latency,+test=latency +seed=16,16,0.889,PASS,,0.6,,build/seeds-final2/logs/latency_16_0.889.log
latency,+test=latency +seed=17,17,0.889,PASS,,0.5,,build/seeds-final2/logs/latency_17_0.889.log
latency,+test=latency +seed=18,18,0.889,PASS,,0.5,,build/seeds-final2/logs/latency_18_0.889.log
latency,+test=latency +seed=19,19,0.889,PASS,,0.6,,build/seeds-final2/logs/latency_19_0.889.log
latency,+test=latency +seed=20,20,0.889,PASS,,0.5,,build/seeds-final2/logs/latency_20_0.889.log
workload,+test=workload,signoff,0.8,PASS,,0.6,,build/seeds-final2/logs/workload_signoff_0.8.log
workload,+test=workload +seed=1,1,0.8,PASS,,0.6,,build/seeds-final2/logs/workload_1_0.8.log
workload,+test=workload +seed=2,2,0.8,PASS,,0.7,,build/seeds-final2/logs/workload_2_0.8.log
workload,+test=workload +seed=3,3,0.8,PASS,,0.6,,build/seeds-final2/logs/workload_3_0.8.log
workload,+test=workload +seed=4,4,0.8,PASS,,0.6,,build/seeds-final2/logs/workload_4_0.8.log
workload,+test=workload +seed=5,5,0.8,PASS,,0.6,,build/seeds-final2/logs/workload_5_0.8.log
workload,+test=workload +seed=6,6,0.8,PASS,,0.6,,build/seeds-final2/logs/workload_6_0.8.log
workload,+test=workload +seed=7,7,0.8,PASS,,0.6,,build/seeds-final2/logs/workload_7_0.8.log
workload,+test=workload +seed=8,8,0.8,PASS,,0.6,,build/seeds-final2/logs/workload_8_0.8.log
workload,+test=workload +seed=9,9,0.8,PASS,,0.6,,build/seeds-final2/logs/workload_9_0.8.log
workload,+test=workload +seed=10,10,0.8,PASS,,0.6,,build/seeds-final2/logs/workload_10_0.8.log
workload,+test=workload +seed=11,11,0.8,PASS,,0.7,,build/seeds-final2/logs/workload_11_0.8.log
workload,+test=workload +seed=12,12,0.8,PASS,,0.6,,build/seeds-final2/logs/workload_12_0.8.log
workload,+test=workload +seed=13,13,0.8,PASS,,0.6,,build/seeds-final2/logs/workload_13_0.8.log
workload,+test=workload +seed=14,14,0.8,PASS,,0.6,,build/seeds-final2/logs/workload_14_0.8.log
workload,+test=workload +seed=15,15,0.8,PASS,,0.6,,build/seeds-final2/logs/workload_15_0.8.log
workload,+test=workload +seed=16,16,0.8,PASS,,0.6,,build/seeds-final2/logs/workload_16_0.8.log
workload,+test=workload +seed=17,17,0.8,PASS,,0.6,,build/seeds-final2/logs/workload_17_0.8.log
workload,+test=workload +seed=18,18,0.8,PASS,,0.6,,build/seeds-final2/logs/workload_18_0.8.log
workload,+test=workload +seed=19,19,0.8,PASS,,0.6,,build/seeds-final2/logs/workload_19_0.8.log
workload,+test=workload +seed=20,20,0.8,PASS,,0.6,,build/seeds-final2/logs/workload_20_0.8.log
quarter,+test=quarter,signoff,0.8,PASS,,0.6,,build/seeds-final2/logs/quarter_signoff_0.8.log
quarter,+test=quarter +seed=1,1,0.8,PASS,,0.6,,build/seeds-final2/logs/quarter_1_0.8.log
quarter,+test=quarter +seed=2,2,0.8,PASS,,0.6,,build/seeds-final2/logs/quarter_2_0.8.log
quarter,+test=quarter +seed=3,3,0.8,PASS,,0.6,,build/seeds-final2/logs/quarter_3_0.8.log
quarter,+test=quarter +seed=4,4,0.8,PASS,,0.6,,build/seeds-final2/logs/quarter_4_0.8.log
quarter,+test=quarter +seed=5,5,0.8,PASS,,0.6,,build/seeds-final2/logs/quarter_5_0.8.log
quarter,+test=quarter +seed=6,6,0.8,PASS,,0.6,,build/seeds-final2/logs/quarter_6_0.8.log
quarter,+test=quarter +seed=7,7,0.8,PASS,,0.7,,build/seeds-final2/logs/quarter_7_0.8.log
quarter,+test=quarter +seed=8,8,0.8,PASS,,0.6,,build/seeds-final2/logs/quarter_8_0.8.log
quarter,+test=quarter +seed=9,9,0.8,PASS,,0.6,,build/seeds-final2/logs/quarter_9_0.8.log
quarter,+test=quarter +seed=10,10,0.8,PASS,,0.6,,build/seeds-final2/logs/quarter_10_0.8.log
quarter,+test=quarter +seed=11,11,0.8,PASS,,0.6,,build/seeds-final2/logs/quarter_11_0.8.log
quarter,+test=quarter +seed=12,12,0.8,PASS,,0.6,,build/seeds-final2/logs/quarter_12_0.8.log
quarter,+test=quarter +seed=13,13,0.8,PASS,,0.6,,build/seeds-final2/logs/quarter_13_0.8.log
quarter,+test=quarter +seed=14,14,0.8,PASS,,0.6,,build/seeds-final2/logs/quarter_14_0.8.log
quarter,+test=quarter +seed=15,15,0.8,PASS,,0.7,,build/seeds-final2/logs/quarter_15_0.8.log
quarter,+test=quarter +seed=16,16,0.8,PASS,,0.6,,build/seeds-final2/logs/quarter_16_0.8.log
quarter,+test=quarter +seed=17,17,0.8,PASS,,0.6,,build/seeds-final2/logs/quarter_17_0.8.log
quarter,+test=quarter +seed=18,18,0.8,PASS,,0.6,,build/seeds-final2/logs/quarter_18_0.8.log
quarter,+test=quarter +seed=19,19,0.8,PASS,,0.6,,build/seeds-final2/logs/quarter_19_0.8.log
quarter,+test=quarter +seed=20,20,0.8,PASS,,0.6,,build/seeds-final2/logs/quarter_20_0.8.log
idle,+test=idle,signoff,0.8,PASS,,0.0,,build/seeds-final2/logs/idle_signoff_0.8.log
idle,+test=idle +seed=1,1,0.8,PASS,,0.0,,build/seeds-final2/logs/idle_1_0.8.log
idle,+test=idle +seed=2,2,0.8,PASS,,0.0,,build/seeds-final2/logs/idle_2_0.8.log
idle,+test=idle +seed=3,3,0.8,PASS,,0.0,,build/seeds-final2/logs/idle_3_0.8.log
idle,+test=idle +seed=4,4,0.8,PASS,,0.0,,build/seeds-final2/logs/idle_4_0.8.log
idle,+test=idle +seed=5,5,0.8,PASS,,0.0,,build/seeds-final2/logs/idle_5_0.8.log
idle,+test=idle +seed=6,6,0.8,PASS,,0.0,,build/seeds-final2/logs/idle_6_0.8.log
idle,+test=idle +seed=7,7,0.8,PASS,,0.0,,build/seeds-final2/logs/idle_7_0.8.log
idle,+test=idle +seed=8,8,0.8,PASS,,0.0,,build/seeds-final2/logs/idle_8_0.8.log
idle,+test=idle +seed=9,9,0.8,PASS,,0.0,,build/seeds-final2/logs/idle_9_0.8.log
idle,+test=idle +seed=10,10,0.8,PASS,,0.0,,build/seeds-final2/logs/idle_10_0.8.log
idle,+test=idle +seed=11,11,0.8,PASS,,0.0,,build/seeds-final2/logs/idle_11_0.8.log
idle,+test=idle +seed=12,12,0.8,PASS,,0.0,,build/seeds-final2/logs/idle_12_0.8.log
idle,+test=idle +seed=13,13,0.8,PASS,,0.0,,build/seeds-final2/logs/idle_13_0.8.log
idle,+test=idle +seed=14,14,0.8,PASS,,0.0,,build/seeds-final2/logs/idle_14_0.8.log
idle,+test=idle +seed=15,15,0.8,PASS,,0.0,,build/seeds-final2/logs/idle_15_0.8.log
idle,+test=idle +seed=16,16,0.8,PASS,,0.0,,build/seeds-final2/logs/idle_16_0.8.log
idle,+test=idle +seed=17,17,0.8,PASS,,0.0,,build/seeds-final2/logs/idle_17_0.8.log
idle,+test=idle +seed=18,18,0.8,PASS,,0.0,,build/seeds-final2/logs/idle_18_0.8.log
idle,+test=idle +seed=19,19,0.8,PASS,,0.0,,build/seeds-final2/logs/idle_19_0.8.log
idle,+test=idle +seed=20,20,0.8,PASS,,0.0,,build/seeds-final2/logs/idle_20_0.8.log
misses,+test=misses,signoff,0.8,PASS,,1.2,,build/seeds-final2/logs/misses_signoff_0.8.log
misses,+test=misses +seed=1,1,0.8,PASS,,1.4,,build/seeds-final2/logs/misses_1_0.8.log
misses,+test=misses +seed=2,2,0.8,PASS,,1.5,,build/seeds-final2/logs/misses_2_0.8.log
misses,+test=misses +seed=3,3,0.8,PASS,,1.2,,build/seeds-final2/logs/misses_3_0.8.log
misses,+test=misses +seed=4,4,0.8,PASS,,1.2,,build/seeds-final2/logs/misses_4_0.8.log
misses,+test=misses +seed=5,5,0.8,PASS,,1.2,,build/seeds-final2/logs/misses_5_0.8.log
misses,+test=misses +seed=6,6,0.8,PASS,,1.2,,build/seeds-final2/logs/misses_6_0.8.log
misses,+test=misses +seed=7,7,0.8,PASS,,1.2,,build/seeds-final2/logs/misses_7_0.8.log
misses,+test=misses +seed=8,8,0.8,PASS,,1.2,,build/seeds-final2/logs/misses_8_0.8.log
misses,+test=misses +seed=9,9,0.8,PASS,,1.2,,build/seeds-final2/logs/misses_9_0.8.log
misses,+test=misses +seed=10,10,0.8,PASS,,1.2,,build/seeds-final2/logs/misses_10_0.8.log
misses,+test=misses +seed=11,11,0.8,PASS,,1.2,,build/seeds-final2/logs/misses_11_0.8.log
misses,+test=misses +seed=12,12,0.8,PASS,,1.3,,build/seeds-final2/logs/misses_12_0.8.log
misses,+test=misses +seed=13,13,0.8,PASS,,1.2,,build/seeds-final2/logs/misses_13_0.8.log
misses,+test=misses +seed=14,14,0.8,PASS,,1.3,,build/seeds-final2/logs/misses_14_0.8.log
misses,+test=misses +seed=15,15,0.8,PASS,,1.2,,build/seeds-final2/logs/misses_15_0.8.log
misses,+test=misses +seed=16,16,0.8,PASS,,1.3,,build/seeds-final2/logs/misses_16_0.8.log
misses,+test=misses +seed=17,17,0.8,PASS,,1.2,,build/seeds-final2/logs/misses_17_0.8.log
misses,+test=misses +seed=18,18,0.8,PASS,,1.3,,build/seeds-final2/logs/misses_18_0.8.log
misses,+test=misses +seed=19,19,0.8,PASS,,1.2,,build/seeds-final2/logs/misses_19_0.8.log
misses,+test=misses +seed=20,20,0.8,PASS,,1.3,,build/seeds-final2/logs/misses_20_0.8.log
functions,+test=functions,signoff,0.8,PASS,,0.7,,build/seeds-final2/logs/functions_signoff_0.8.log
functions,+test=functions +seed=1,1,0.8,PASS,,0.7,,build/seeds-final2/logs/functions_1_0.8.log
functions,+test=functions +seed=2,2,0.8,PASS,,0.7,,build/seeds-final2/logs/functions_2_0.8.log
functions,+test=functions +seed=3,3,0.8,PASS,,0.7,,build/seeds-final2/logs/functions_3_0.8.log
functions,+test=functions +seed=4,4,0.8,PASS,,0.7,,build/seeds-final2/logs/functions_4_0.8.log
functions,+test=functions +seed=5,5,0.8,PASS,,0.8,,build/seeds-final2/logs/functions_5_0.8.log
functions,+test=functions +seed=6,6,0.8,PASS,,0.7,,build/seeds-final2/logs/functions_6_0.8.log
functions,+test=functions +seed=7,7,0.8,PASS,,0.7,,build/seeds-final2/logs/functions_7_0.8.log
functions,+test=functions +seed=8,8,0.8,PASS,,0.7,,build/seeds-final2/logs/functions_8_0.8.log
functions,+test=functions +seed=9,9,0.8,PASS,,0.7,,build/seeds-final2/logs/functions_9_0.8.log
functions,+test=functions +seed=10,10,0.8,PASS,,0.7,,build/seeds-final2/logs/functions_10_0.8.log
functions,+test=functions +seed=11,11,0.8,PASS,,0.8,,build/seeds-final2/logs/functions_11_0.8.log
functions,+test=functions +seed=12,12,0.8,PASS,,0.8,,build/seeds-final2/logs/functions_12_0.8.log
functions,+test=functions +seed=13,13,0.8,PASS,,0.7,,build/seeds-final2/logs/functions_13_0.8.log
functions,+test=functions +seed=14,14,0.8,PASS,,0.7,,build/seeds-final2/logs/functions_14_0.8.log
functions,+test=functions +seed=15,15,0.8,PASS,,0.7,,build/seeds-final2/logs/functions_15_0.8.log
functions,+test=functions +seed=16,16,0.8,PASS,,0.7,,build/seeds-final2/logs/functions_16_0.8.log
functions,+test=functions +seed=17,17,0.8,PASS,,0.7,,build/seeds-final2/logs/functions_17_0.8.log
functions,+test=functions +seed=18,18,0.8,PASS,,0.8,,build/seeds-final2/logs/functions_18_0.8.log
functions,+test=functions +seed=19,19,0.8,PASS,,0.7,,build/seeds-final2/logs/functions_19_0.8.log
functions,+test=functions +seed=20,20,0.8,PASS,,0.7,,build/seeds-final2/logs/functions_20_0.8.log
planes,+test=planes,signoff,0.8,PASS,,0.6,,build/seeds-final2/logs/planes_signoff_0.8.log
planes,+test=planes +seed=1,1,0.8,PASS,,0.6,,build/seeds-final2/logs/planes_1_0.8.log
planes,+test=planes +seed=2,2,0.8,PASS,,0.6,,build/seeds-final2/logs/planes_2_0.8.log
planes,+test=planes +seed=3,3,0.8,PASS,,0.6,,build/seeds-final2/logs/planes_3_0.8.log
planes,+test=planes +seed=4,4,0.8,PASS,,0.6,,build/seeds-final2/logs/planes_4_0.8.log
planes,+test=planes +seed=5,5,0.8,PASS,,0.6,,build/seeds-final2/logs/planes_5_0.8.log
planes,+test=planes +seed=6,6,0.8,PASS,,0.6,,build/seeds-final2/logs/planes_6_0.8.log
planes,+test=planes +seed=7,7,0.8,PASS,,0.6,,build/seeds-final2/logs/planes_7_0.8.log
planes,+test=planes +seed=8,8,0.8,PASS,,0.6,,build/seeds-final2/logs/planes_8_0.8.log
planes,+test=planes +seed=9,9,0.8,PASS,,0.6,,build/seeds-final2/logs/planes_9_0.8.log
planes,+test=planes +seed=10,10,0.8,PASS,,0.6,,build/seeds-final2/logs/planes_10_0.8.log
planes,+test=planes +seed=11,11,0.8,PASS,,0.6,,build/seeds-final2/logs/planes_11_0.8.log
planes,+test=planes +seed=12,12,0.8,PASS,,0.6,,build/seeds-final2/logs/planes_12_0.8.log
planes,+test=planes +seed=13,13,0.8,PASS,,0.6,,build/seeds-final2/logs/planes_13_0.8.log
planes,+test=planes +seed=14,14,0.8,PASS,,0.6,,build/seeds-final2/logs/planes_14_0.8.log
planes,+test=planes +seed=15,15,0.8,PASS,,0.6,,build/seeds-final2/logs/planes_15_0.8.log
planes,+test=planes +seed=16,16,0.8,PASS,,0.6,,build/seeds-final2/logs/planes_16_0.8.log
planes,+test=planes +seed=17,17,0.8,PASS,,0.6,,build/seeds-final2/logs/planes_17_0.8.log
planes,+test=planes +seed=18,18,0.8,PASS,,0.6,,build/seeds-final2/logs/planes_18_0.8.log
planes,+test=planes +seed=19,19,0.8,PASS,,0.6,,build/seeds-final2/logs/planes_19_0.8.log
planes,+test=planes +seed=20,20,0.8,PASS,,0.6,,build/seeds-final2/logs/planes_20_0.8.log
apb,+test=apb,signoff,0.8,PASS,,0.9,,build/seeds-final2/logs/apb_signoff_0.8.log
apb,+test=apb +seed=1,1,0.8,PASS,,1.0,,build/seeds-final2/logs/apb_1_0.8.log
apb,+test=apb +seed=2,2,0.8,PASS,,1.0,,build/seeds-final2/logs/apb_2_0.8.log
apb,+test=apb +seed=3,3,0.8,PASS,,1.0,,build/seeds-final2/logs/apb_3_0.8.log
apb,+test=apb +seed=4,4,0.8,PASS,,1.1,,build/seeds-final2/logs/apb_4_0.8.log
apb,+test=apb +seed=5,5,0.8,PASS,,1.0,,build/seeds-final2/logs/apb_5_0.8.log
apb,+test=apb +seed=6,6,0.8,PASS,,1.0,,build/seeds-final2/logs/apb_6_0.8.log
apb,+test=apb +seed=7,7,0.8,PASS,,1.0,,build/seeds-final2/logs/apb_7_0.8.log
apb,+test=apb +seed=8,8,0.8,PASS,,1.0,,build/seeds-final2/logs/apb_8_0.8.log
apb,+test=apb +seed=9,9,0.8,PASS,,1.0,,build/seeds-final2/logs/apb_9_0.8.log
apb,+test=apb +seed=10,10,0.8,PASS,,1.0,,build/seeds-final2/logs/apb_10_0.8.log
apb,+test=apb +seed=11,11,0.8,PASS,,1.1,,build/seeds-final2/logs/apb_11_0.8.log
apb,+test=apb +seed=12,12,0.8,PASS,,1.0,,build/seeds-final2/logs/apb_12_0.8.log
apb,+test=apb +seed=13,13,0.8,PASS,,1.0,,build/seeds-final2/logs/apb_13_0.8.log
apb,+test=apb +seed=14,14,0.8,PASS,,1.0,,build/seeds-final2/logs/apb_14_0.8.log
apb,+test=apb +seed=15,15,0.8,PASS,,1.0,,build/seeds-final2/logs/apb_15_0.8.log
apb,+test=apb +seed=16,16,0.8,PASS,,1.0,,build/seeds-final2/logs/apb_16_0.8.log
apb,+test=apb +seed=17,17,0.8,PASS,,1.0,,build/seeds-final2/logs/apb_17_0.8.log
apb,+test=apb +seed=18,18,0.8,PASS,,1.0,,build/seeds-final2/logs/apb_18_0.8.log
apb,+test=apb +seed=19,19,0.8,PASS,,1.0,,build/seeds-final2/logs/apb_19_0.8.log
apb,+test=apb +seed=20,20,0.8,PASS,,1.0,,build/seeds-final2/logs/apb_20_0.8.log
core_reset,+test=core_reset,signoff,0.8,PASS,,1.4,,build/seeds-final2/logs/core_reset_signoff_0.8.log
core_reset,+test=core_reset +seed=1,1,0.8,PASS,,1.4,,build/seeds-final2/logs/core_reset_1_0.8.log
core_reset,+test=core_reset +seed=2,2,0.8,PASS,,1.5,,build/seeds-final2/logs/core_reset_2_0.8.log
core_reset,+test=core_reset +seed=3,3,0.8,PASS,,1.4,,build/seeds-final2/logs/core_reset_3_0.8.log
core_reset,+test=core_reset +seed=4,4,0.8,PASS,,1.4,,build/seeds-final2/logs/core_reset_4_0.8.log
core_reset,+test=core_reset +seed=5,5,0.8,PASS,,1.4,,build/seeds-final2/logs/core_reset_5_0.8.log
core_reset,+test=core_reset +seed=6,6,0.8,PASS,,1.4,,build/seeds-final2/logs/core_reset_6_0.8.log
core_reset,+test=core_reset +seed=7,7,0.8,PASS,,1.6,,build/seeds-final2/logs/core_reset_7_0.8.log
core_reset,+test=core_reset +seed=8,8,0.8,PASS,,1.4,,build/seeds-final2/logs/core_reset_8_0.8.log
core_reset,+test=core_reset +seed=9,9,0.8,PASS,,1.4,,build/seeds-final2/logs/core_reset_9_0.8.log
core_reset,+test=core_reset +seed=10,10,0.8,PASS,,1.5,,build/seeds-final2/logs/core_reset_10_0.8.log
core_reset,+test=core_reset +seed=11,11,0.8,PASS,,1.5,,build/seeds-final2/logs/core_reset_11_0.8.log
core_reset,+test=core_reset +seed=12,12,0.8,PASS,,1.4,,build/seeds-final2/logs/core_reset_12_0.8.log
core_reset,+test=core_reset +seed=13,13,0.8,PASS,,1.4,,build/seeds-final2/logs/core_reset_13_0.8.log
core_reset,+test=core_reset +seed=14,14,0.8,PASS,,1.4,,build/seeds-final2/logs/core_reset_14_0.8.log
core_reset,+test=core_reset +seed=15,15,0.8,PASS,,1.4,,build/seeds-final2/logs/core_reset_15_0.8.log
core_reset,+test=core_reset +seed=16,16,0.8,PASS,,1.4,,build/seeds-final2/logs/core_reset_16_0.8.log
core_reset,+test=core_reset +seed=17,17,0.8,PASS,,1.5,,build/seeds-final2/logs/core_reset_17_0.8.log
core_reset,+test=core_reset +seed=18,18,0.8,PASS,,1.4,,build/seeds-final2/logs/core_reset_18_0.8.log
core_reset,+test=core_reset +seed=19,19,0.8,PASS,,1.4,,build/seeds-final2/logs/core_reset_19_0.8.log
core_reset,+test=core_reset +seed=20,20,0.8,PASS,,1.5,,build/seeds-final2/logs/core_reset_20_0.8.log
apb_reset +then,+test=apb_reset +then=wake,signoff,0.8,PASS,,0.4,,build/seeds-final2/logs/apb_reset_then_signoff_0.8.log
apb_reset +then,+test=apb_reset +then=wake +seed=1,1,0.8,PASS,,0.4,,build/seeds-final2/logs/apb_reset_then_1_0.8.log
apb_reset +then,+test=apb_reset +then=wake +seed=2,2,0.8,PASS,,0.4,,build/seeds-final2/logs/apb_reset_then_2_0.8.log
apb_reset +then,+test=apb_reset +then=wake +seed=3,3,0.8,PASS,,0.4,,build/seeds-final2/logs/apb_reset_then_3_0.8.log
apb_reset +then,+test=apb_reset +then=wake +seed=4,4,0.8,PASS,,0.4,,build/seeds-final2/logs/apb_reset_then_4_0.8.log
apb_reset +then,+test=apb_reset +then=wake +seed=5,5,0.8,PASS,,0.4,,build/seeds-final2/logs/apb_reset_then_5_0.8.log
apb_reset +then,+test=apb_reset +then=wake +seed=6,6,0.8,PASS,,0.4,,build/seeds-final2/logs/apb_reset_then_6_0.8.log
apb_reset +then,+test=apb_reset +then=wake +seed=7,7,0.8,PASS,,0.4,,build/seeds-final2/logs/apb_reset_then_7_0.8.log
apb_reset +then,+test=apb_reset +then=wake +seed=8,8,0.8,PASS,,0.4,,build/seeds-final2/logs/apb_reset_then_8_0.8.log
apb_reset +then,+test=apb_reset +then=wake +seed=9,9,0.8,PASS,,0.4,,build/seeds-final2/logs/apb_reset_then_9_0.8.log
apb_reset +then,+test=apb_reset +then=wake +seed=10,10,0.8,PASS,,0.4,,build/seeds-final2/logs/apb_reset_then_10_0.8.log
apb_reset +then,+test=apb_reset +then=wake +seed=11,11,0.8,PASS,,0.4,,build/seeds-final2/logs/apb_reset_then_11_0.8.log
apb_reset +then,+test=apb_reset +then=wake +seed=12,12,0.8,PASS,,0.4,,build/seeds-final2/logs/apb_reset_then_12_0.8.log
apb_reset +then,+test=apb_reset +then=wake +seed=13,13,0.8,PASS,,0.4,,build/seeds-final2/logs/apb_reset_then_13_0.8.log
apb_reset +then,+test=apb_reset +then=wake +seed=14,14,0.8,PASS,,0.4,,build/seeds-final2/logs/apb_reset_then_14_0.8.log
apb_reset +then,+test=apb_reset +then=wake +seed=15,15,0.8,PASS,,0.4,,build/seeds-final2/logs/apb_reset_then_15_0.8.log
apb_reset +then,+test=apb_reset +then=wake +seed=16,16,0.8,PASS,,0.4,,build/seeds-final2/logs/apb_reset_then_16_0.8.log
apb_reset +then,+test=apb_reset +then=wake +seed=17,17,0.8,PASS,,0.4,,build/seeds-final2/logs/apb_reset_then_17_0.8.log
apb_reset +then,+test=apb_reset +then=wake +seed=18,18,0.8,PASS,,0.4,,build/seeds-final2/logs/apb_reset_then_18_0.8.log
apb_reset +then,+test=apb_reset +then=wake +seed=19,19,0.8,PASS,,0.4,,build/seeds-final2/logs/apb_reset_then_19_0.8.log
apb_reset +then,+test=apb_reset +then=wake +seed=20,20,0.8,PASS,,0.4,,build/seeds-final2/logs/apb_reset_then_20_0.8.log
backpressure,+test=backpressure,signoff,0.8,PASS,,1.2,,build/seeds-final2/logs/backpressure_signoff_0.8.log
backpressure,+test=backpressure +seed=1,1,0.8,PASS,,1.2,,build/seeds-final2/logs/backpressure_1_0.8.log
backpressure,+test=backpressure +seed=2,2,0.8,PASS,,1.2,,build/seeds-final2/logs/backpressure_2_0.8.log
backpressure,+test=backpressure +seed=3,3,0.8,PASS,,1.1,,build/seeds-final2/logs/backpressure_3_0.8.log
backpressure,+test=backpressure +seed=4,4,0.8,PASS,,1.2,,build/seeds-final2/logs/backpressure_4_0.8.log
backpressure,+test=backpressure +seed=5,5,0.8,PASS,,1.1,,build/seeds-final2/logs/backpressure_5_0.8.log
backpressure,+test=backpressure +seed=6,6,0.8,PASS,,1.2,,build/seeds-final2/logs/backpressure_6_0.8.log
backpressure,+test=backpressure +seed=7,7,0.8,PASS,,1.2,,build/seeds-final2/logs/backpressure_7_0.8.log
backpressure,+test=backpressure +seed=8,8,0.8,PASS,,1.1,,build/seeds-final2/logs/backpressure_8_0.8.log
backpressure,+test=backpressure +seed=9,9,0.8,PASS,,1.2,,build/seeds-final2/logs/backpressure_9_0.8.log
backpressure,+test=backpressure +seed=10,10,0.8,PASS,,1.2,,build/seeds-final2/logs/backpressure_10_0.8.log
backpressure,+test=backpressure +seed=11,11,0.8,PASS,,1.1,,build/seeds-final2/logs/backpressure_11_0.8.log
backpressure,+test=backpressure +seed=12,12,0.8,PASS,,1.1,,build/seeds-final2/logs/backpressure_12_0.8.log
backpressure,+test=backpressure +seed=13,13,0.8,PASS,,1.1,,build/seeds-final2/logs/backpressure_13_0.8.log
backpressure,+test=backpressure +seed=14,14,0.8,PASS,,1.2,,build/seeds-final2/logs/backpressure_14_0.8.log
backpressure,+test=backpressure +seed=15,15,0.8,PASS,,1.1,,build/seeds-final2/logs/backpressure_15_0.8.log
backpressure,+test=backpressure +seed=16,16,0.8,PASS,,1.1,,build/seeds-final2/logs/backpressure_16_0.8.log
backpressure,+test=backpressure +seed=17,17,0.8,PASS,,1.3,,build/seeds-final2/logs/backpressure_17_0.8.log
backpressure,+test=backpressure +seed=18,18,0.8,PASS,,1.2,,build/seeds-final2/logs/backpressure_18_0.8.log
backpressure,+test=backpressure +seed=19,19,0.8,PASS,,1.2,,build/seeds-final2/logs/backpressure_19_0.8.log
backpressure,+test=backpressure +seed=20,20,0.8,PASS,,1.2,,build/seeds-final2/logs/backpressure_20_0.8.log
random,+test=random +seed=1,signoff,0.8,PASS,,1.0,,build/seeds-final2/logs/random_signoff_0.8.log
random,+test=random +seed=1,1,0.8,PASS,,0.9,,build/seeds-final2/logs/random_1_0.8.log
random,+test=random +seed=2,2,0.8,PASS,,1.5,,build/seeds-final2/logs/random_2_0.8.log
random,+test=random +seed=3,3,0.8,PASS,,0.9,,build/seeds-final2/logs/random_3_0.8.log
random,+test=random +seed=4,4,0.8,PASS,,1.0,,build/seeds-final2/logs/random_4_0.8.log
random,+test=random +seed=5,5,0.8,PASS,,1.1,,build/seeds-final2/logs/random_5_0.8.log
random,+test=random +seed=6,6,0.8,PASS,,1.2,,build/seeds-final2/logs/random_6_0.8.log
random,+test=random +seed=7,7,0.8,PASS,,1.2,,build/seeds-final2/logs/random_7_0.8.log
random,+test=random +seed=8,8,0.8,PASS,,0.9,,build/seeds-final2/logs/random_8_0.8.log
random,+test=random +seed=9,9,0.8,PASS,,0.8,,build/seeds-final2/logs/random_9_0.8.log
random,+test=random +seed=10,10,0.8,PASS,,0.9,,build/seeds-final2/logs/random_10_0.8.log
random,+test=random +seed=11,11,0.8,PASS,,0.9,,build/seeds-final2/logs/random_11_0.8.log
random,+test=random +seed=12,12,0.8,PASS,,1.0,,build/seeds-final2/logs/random_12_0.8.log
random,+test=random +seed=13,13,0.8,PASS,,1.2,,build/seeds-final2/logs/random_13_0.8.log
random,+test=random +seed=14,14,0.8,PASS,,0.8,,build/seeds-final2/logs/random_14_0.8.log
random,+test=random +seed=15,15,0.8,PASS,,1.0,,build/seeds-final2/logs/random_15_0.8.log
random,+test=random +seed=16,16,0.8,PASS,,1.3,,build/seeds-final2/logs/random_16_0.8.log
random,+test=random +seed=17,17,0.8,PASS,,1.1,,build/seeds-final2/logs/random_17_0.8.log
random,+test=random +seed=18,18,0.8,PASS,,0.8,,build/seeds-final2/logs/random_18_0.8.log
random,+test=random +seed=19,19,0.8,PASS,,0.6,,build/seeds-final2/logs/random_19_0.8.log
random,+test=random +seed=20,20,0.8,PASS,,0.9,,build/seeds-final2/logs/random_20_0.8.log
latency,+test=latency,signoff,0.8,PASS,,0.5,,build/seeds-final2/logs/latency_signoff_0.8.log
latency,+test=latency +seed=1,1,0.8,PASS,,0.6,,build/seeds-final2/logs/latency_1_0.8.log
latency,+test=latency +seed=2,2,0.8,PASS,,0.5,,build/seeds-final2/logs/latency_2_0.8.log
latency,+test=latency +seed=3,3,0.8,PASS,,0.5,,build/seeds-final2/logs/latency_3_0.8.log
latency,+test=latency +seed=4,4,0.8,PASS,,0.5,,build/seeds-final2/logs/latency_4_0.8.log
latency,+test=latency +seed=5,5,0.8,PASS,,0.5,,build/seeds-final2/logs/latency_5_0.8.log
latency,+test=latency +seed=6,6,0.8,PASS,,0.6,,build/seeds-final2/logs/latency_6_0.8.log
latency,+test=latency +seed=7,7,0.8,PASS,,0.5,,build/seeds-final2/logs/latency_7_0.8.log
latency,+test=latency +seed=8,8,0.8,PASS,,0.5,,build/seeds-final2/logs/latency_8_0.8.log
latency,+test=latency +seed=9,9,0.8,PASS,,0.5,,build/seeds-final2/logs/latency_9_0.8.log
latency,+test=latency +seed=10,10,0.8,PASS,,0.6,,build/seeds-final2/logs/latency_10_0.8.log
latency,+test=latency +seed=11,11,0.8,PASS,,0.5,,build/seeds-final2/logs/latency_11_0.8.log
latency,+test=latency +seed=12,12,0.8,PASS,,0.5,,build/seeds-final2/logs/latency_12_0.8.log
latency,+test=latency +seed=13,13,0.8,PASS,,0.6,,build/seeds-final2/logs/latency_13_0.8.log
latency,+test=latency +seed=14,14,0.8,PASS,,0.5,,build/seeds-final2/logs/latency_14_0.8.log
latency,+test=latency +seed=15,15,0.8,PASS,,0.6,,build/seeds-final2/logs/latency_15_0.8.log
latency,+test=latency +seed=16,16,0.8,PASS,,0.5,,build/seeds-final2/logs/latency_16_0.8.log
latency,+test=latency +seed=17,17,0.8,PASS,,0.6,,build/seeds-final2/logs/latency_17_0.8.log
latency,+test=latency +seed=18,18,0.8,PASS,,0.5,,build/seeds-final2/logs/latency_18_0.8.log
latency,+test=latency +seed=19,19,0.8,PASS,,0.5,,build/seeds-final2/logs/latency_19_0.8.log
latency,+test=latency +seed=20,20,0.8,PASS,,0.6,,build/seeds-final2/logs/latency_20_0.8.log
