name,figure,value
channel,bench_despread_cycles,2198
channel,cell_area_um2,461055
channel,core_area_um2,1.30183e+06
channel,die_area_um2,1.33685e+06
channel,excepted_endpoints,3064
channel,exceptions,12
channel,hold_slack_ns,0.052292
channel,max_delays_ns,40
channel,period_ns,8.49
channel,power_mw,36.0924
channel,setup_slack_ns,0.31342
channel,synth_cells,19255
channel,timed_endpoints,15181
channel,wire_length_um,1.27459e+06
scrubwren,bench_despread_cycles,2198
scrubwren,bench_mapload_long_words_in_least,256
scrubwren,bench_mapload_onetable_words_in_least,256
scrubwren,bench_mapload_words_in_least,256
scrubwren,bench_mixed_after_long_frame_cycles,2198
scrubwren,bench_mixed_long_frame_cycles,2198
scrubwren,bench_mixed_samples_waiting,0
scrubwren,bench_mixed_short_frame_cycles,2198
scrubwren,cell_area_um2,684357
scrubwren,core_area_um2,7.11433e+06
scrubwren,die_area_um2,7.19058e+06
scrubwren,excepted_endpoints,10996
scrubwren,exceptions,39
scrubwren,hold_slack_ns,0.04446
scrubwren,max_delays_ns,48.49
scrubwren,period_ns,8.49
scrubwren,power_mw,163.713
scrubwren,setup_slack_ns,-0.619187
scrubwren,synth_cells,34073
scrubwren,timed_endpoints,40496
scrubwren,wire_length_um,2.98434e+06
scrubwren-eco1,bench_despread_cycles,2198
scrubwren-eco1,cell_area_um2,583807
scrubwren-eco1,core_area_um2,6.99197e+06
scrubwren-eco1,die_area_um2,7.06781e+06
scrubwren-eco1,excepted_endpoints,9862
scrubwren-eco1,exceptions,39
scrubwren-eco1,hold_slack_ns,0.025737
scrubwren-eco1,max_delays_ns,48.49
scrubwren-eco1,period_ns,8.49
scrubwren-eco1,power_mw,159.537
scrubwren-eco1,setup_slack_ns,0.08565
scrubwren-eco1,synth_cells,29332
scrubwren-eco1,timed_endpoints,35540
scrubwren-eco1,wire_length_um,2.66059e+06
