name,figure,value
dmx_slice,bench_idle_latency_cycles,9
dmx_slice,bench_slots_per_cycle,4
dmx_slice,cell_area_um2,4460.04
dmx_slice,core_area_um2,10500.4
dmx_slice,die_area_um2,10977.2
dmx_slice,excepted_endpoints,0
dmx_slice,exceptions,1
dmx_slice,hold_slack_ns,-0.004846
dmx_slice,period_ns,0.889
dmx_slice,power_mw,47.9823
dmx_slice,setup_slack_ns,-0.055197
dmx_slice,synth_cells,28373
dmx_slice,timed_endpoints,17004
dmx_slice,wire_length_um,235226
