name,figure,value
dmx_slice,bench_idle_latency_cycles,9
dmx_slice,bench_slots_per_cycle,3.996
dmx_slice,cell_area_um2,5190.83
dmx_slice,core_area_um2,10315.6
dmx_slice,die_area_um2,10786.9
dmx_slice,excepted_endpoints,0
dmx_slice,exceptions,2
dmx_slice,hold_slack_ns,0.002874
dmx_slice,period_ns,0.889
dmx_slice,power_mw,48.8947
dmx_slice,setup_slack_ns,0.0033
dmx_slice,synth_cells,31187
dmx_slice,timed_endpoints,20442
dmx_slice,wire_length_um,257227
dmx_top,bench_idle_latency_cycles,9
dmx_top,bench_slots_per_cycle,3.996
dmx_top,cell_area_um2,17228
dmx_top,core_area_um2,92822.1
dmx_top,die_area_um2,94170.5
dmx_top,excepted_endpoints,0
dmx_top,exceptions,2
dmx_top,hold_slack_ns,-0.010242
dmx_top,period_ns,0.889
dmx_top,power_mw,314.253
dmx_top,setup_slack_ns,-0.211267
dmx_top,synth_cells,92541
dmx_top,timed_endpoints,72141
dmx_top,wire_length_um,1.6031e+06
