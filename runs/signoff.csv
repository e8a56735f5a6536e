name,figure,value
mce_channel,bench_decode_latency_cycles,9
mce_channel,bench_raw_read_line_cycles,8
mce_channel,bench_read_line_cycles,4
mce_channel,bench_sustained_end_ns,1669
mce_channel,bench_sustained_start_ns,1105.6
mce_channel,cell_area_um2,12307.3
mce_channel,core_area_um2,29754.2
mce_channel,die_area_um2,30831.5
mce_channel,excepted_endpoints,144
mce_channel,exceptions,11
mce_channel,hold_slack_ns,0.011551
mce_channel,max_delays_ns,0.714
mce_channel,period_ns,0.714
mce_channel,power_mw,59.179
mce_channel,setup_slack_ns,0.015368
mce_channel,synth_cells,59674
mce_channel,timed_endpoints,149583
mce_channel,wire_length_um,612663
mce_top,bench_decode_latency_cycles,11
mce_top,bench_read_line_cycles,4
mce_top,bench_sustained_end_ns,1377.7
mce_top,bench_sustained_start_ns,958.5
mce_top,cell_area_um2,14637.2
mce_top,core_area_um2,319092
mce_top,die_area_um2,324727
mce_top,excepted_endpoints,18025
mce_top,exceptions,30
mce_top,hold_slack_ns,0.001888
mce_top,max_delays_ns,0.714
mce_top,period_ns,0.714
mce_top,power_mw,527.175
mce_top,setup_slack_ns,0.02737
mce_top,synth_cells,59261
mce_top,timed_endpoints,168336
mce_top,wire_length_um,981952
