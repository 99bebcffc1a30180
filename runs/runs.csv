run,date,commit,level,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,cell area um2,cells,utilization %,note
slice_synth_ct32,2026-12-20,c7a8868 with CT_ENTRIES 32,dmx_slice,synth,,,,,,4816.8,27994,,conflict table 18803 cells; about 590 cells a table entry
slice_place_ct24,2026-12-20,c7a8868,dmx_slice,place,5.5,0.0,,,,3650.8,24453,50.2,CT_ENTRIES 24; 23562 cells at synthesis; ideal clocks at SS
top_synth_1,2026-12-20,9144496,dmx_top,synth,-506.5,-48368.4,,,,12848.8,80652,,unplaced STA at SS; 70747 logic cells against 48000 allowed; request ingress 34165 cells
top_place_1,2026-12-20,9144496,dmx_top,place (stopped),-550.4,-176327.8,,,,,,,stopped in timing repair; RwD send decision on the request path
top_synth_2,2026-12-20,6e92215,dmx_top,synth,-105.4,-25679.6,,,,,,,unplaced STA at SS; age rows wait for the decoded RwD slice
top_synth_3,2026-12-20,4f03607,dmx_top,synth,-72.1,-2306.2,,,,,,,unplaced STA at SS; age-row clock-gate enables wait for the decoder
top_synth_4,2026-12-20,2c5c2d3,dmx_top,synth,27.5,0.0,,,,12900,80791,,unplaced STA at SS; met
top_place_2,2026-12-20,2c5c2d3,dmx_top,place (stopped),-585.3,-396381.8,,,,,,,-876.7 ps after global placement on mc_wdata; stopped at repair pass 1400 with 9125 failing endpoints
top_place_3,2026-12-20,6e92215,dmx_top,place,-458.7,-2531585.3,,,,14674.3,101537,75.7,SLVT 30.7%; 9942 failing endpoints over the whole west column; picture doc/images/dmx_top_place.png
slice_place_2,2026-12-20,373c192 RTL with the flow of e138408,dmx_slice,place,0.6,0.0,,,,3734.8,25340,51.1,SLVT 0.5% after synthesis without SLVT
top_place_4,2026-12-20,373c192 RTL with the flow of e138408,dmx_top,place,-194.6,-586995.1,,,,12871.5,88497,73.2,SLVT 2.6%; worst classes: mcN_rwd_ready into the write-bus head; request ingress to crossbar; enable fanout
