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
slice_cts_1,2026-12-20,4136796 RTL with the stock tree,dmx_slice,cts tree,-190.3,,,,,,,,register files on leaf nets 375-397 ps against flops 308-370 ps; clock gates 194-237 ps; every failing endpoint a gate enable
slice_cts_2,2026-12-20,4136796 RTL,dmx_slice,cts tree,-209.0,,,,,,,,gates split to 16 sinks; register-file drivers from a delay estimate landed at 397-418 ps
slice_cts_3,2026-12-20,4136796 RTL,dmx_slice,cts tree,-160.3,-26614.9,,,,,,,gates drive their groups without a tree; gated flops one gate delay late (flops 227-298 ps)
slice_cts_4,2026-12-20,4136796 RTL,dmx_slice,cts tree,,,,,,,,,gates moved one level up; flops spread 186-354 ps; dropped
slice_cts_5,2026-12-20,4136796 RTL,dmx_slice,cts tree,-157.1,-8494.7,,,,,,,stock tree with measured register-file drivers (331-378 ps against flops 308-377 ps)
slice_place_3,2026-12-20,c4a276d,dmx_slice,place,1.9,0.0,,,,4304.2,30409,50.9,data enables on late banks; die 149.472 x 73.440 um; tree after it -63.5 ps (TNS -34.8 ns)
slice_place_4,2026-12-20,c4a276d with 40 ps setup margin,dmx_slice,place,22.3,0.0,,,,4311.9,30456,51.0,SLVT 3.4%
slice_cts_6,2026-12-20,c4a276d,dmx_slice,cts,-39.8,-68.2,,,,,,,tree of slice_place_4: flops 278-311 ps; register files 286-296 ps; before repair -39.7 ps (TNS -6.4 ns)
slice_grt_1,2026-12-20,c4a276d,dmx_slice,global route,-22.0,-311.9,,,,4398.3,,51.8,SLVT 6.0%
slice_hold_1,2026-12-20,c4a276d,dmx_slice,hold repair,-22.0,-1527.2,9.6,,,4495.2,32139,52.7,345 hold buffers; hold at FF +9.6 ps with the 10 ps margin
top_place_5,2026-12-20,c4a276d with 40 ps setup margin,dmx_top,place,-87.7,-15102.4,,,,14211.5,94079,71.0,die 239.328 x 360.720 um; SLVT 1.0%; worst classes east-edge wires (mcN_rwd_ready -87.7; mc_wdata -79.8; ce_conflict -66.5)
top_cts_1,2026-12-20,c4a276d,dmx_top,cts tree,,,,,,,,,flops 816-1044 ps (mean 974): register tree delayed to gated branches up to 521 sinks deep
top_cts_2,2026-12-20,c4a276d,dmx_top,cts tree,,,,,,,,,gates split to 32 sinks: flops 570-748 ps (mean 662); partition pins 689-705 ps against a target of 361 ps
slice_route_1,2026-12-20,c4a276d with the flow of b43ac5c,dmx_slice,route,73.8,0.0,,,0,4495.2,32139,52.7,flow's own extraction at SS; 0 router violations after the last iteration; 345 hold buffers; flops 219.6-254.3 ps and SRAM pins 228.8-236.9 ps from the clock pin at SS
top_cts_3,2026-12-20,c4a276d,dmx_top,cts,-156.9,-61040.6,,,,,,,routed partition views; top flops 570-717 ps (mean 659); partition pins 413-429 ps against 417 ps; SRAM pins 638-648 ps; -861.8 ps before repair_design buffered the split gates' enables
slice_signoff_1,2026-12-21,1a13eff (layout of slice_route_1),dmx_slice,sign-off,-25.2,-2481.0,3.2,,0,4437.6,,52.7,SIGNOFF FAIL: slack; ir 2.24% VDD 2.00% VSS (1% allowed); gatesim (RTL assertion on random initial values); partition mutants 24 of 30; DRC LVS routing pass
top_grt_1,2026-12-21,1a13eff,dmx_top,global route (stopped),,,,,,,,,stopped after about 25 minutes (pin access 11.5 minutes) to leave the machine to CI; no result
top_cts_4,2026-12-21,c4a276d with the flow of 11157e2 less the gate balance,dmx_top,cts tree,,,,,,,,,placement of top_place_5; LVT ICGx4 gates and M5 clock wires before the tree: flops 555.7-691.7 ps (mean 632.2); clusters of 30 gave the same
top_cts_5,2026-12-21,c4a276d with the flow of 11157e2 less the gate balance,dmx_top,cts tree,,,,,,,,,gates clustered by 20 as macros: flops 458.6-611.0 ps (mean 540.8); partition pins 270-473 ps against 300 ps from leaves at the column's edge
top_cts_6,2026-12-21,c4a276d with the flow of 11157e2 less the gate balance,dmx_top,cts tree,,,,,,,,,partition pins fed over a second buffer from early nets: 298.2-305.5 ps against 299.6 ps; flops 462.9-612.5 ps; -balance_levels changed nothing; a root buffer at the clock pin stopped with EST-0104
top_grt_2,2026-12-21,c4a276d with the flow of 11157e2,dmx_top,global route (probe),,,,22432,,,,,tree of top_cts_6 without double spacing; 27 minutes; overflow in the three 12 um channels (write data and CE pins crossing east) and at the column's edge by slices 1 and 2
top_place_6,2026-12-21,c4a276d with the flow of this record's commit,dmx_top,place,-89.8,-23750.7,,,,14373.7,94149,64.7,die 250.992 x 378.000 um; column for 50% routed; write-data pins at the corridors north of slice 0 and south of slice 3; worst mc_wdata[510]
top_cts_7,2026-12-21,c4a276d with the flow of this record's commit,dmx_top,cts tree,,,,,,,,,tree of top_place_6 with gate balance (87+63+30 gates moved): flops 466.8-597.9 ps (mean 540.1); partition pins 297.1-305.4 ps; pool bank 4 at 644.7 ps
top_grt_3,2026-12-21,c4a276d with the flow of 9c2c8d5,dmx_top,global route (stopped),,,,,,,,,placement of top_place_6; stopped after 20 minutes of overflow passes to lighten the layer reserves
top_grt_4,2026-12-21,c4a276d with the flow of 9c2c8d5,dmx_top,global route (stopped),,,,,,,,,lighter reserves; after 30 passes (an hour) took double spacing off one clock net and began again; stopped
top_grt_5,2026-12-21,c4a276d with the flow of this record's commit,dmx_top,global route,-601.9,-271551.7,,25280,,,,,every clock net on the default rule; 10 passes in 16 minutes; overflow at the column's edge by slices 1 and 2 and in the channels (M3 18724); a detoured clock net with 861.7 ps slew
slice_route_2,2026-12-21,c4a276d netlist with the flow of 353bef1 (tree script of d536dff),dmx_slice,route,59.8,0.0,,,0,4517.6,32370,52.9,flow's own extraction at SS; grid with M5 straps over each register file; detailed routing 2.5 hours on four threads; flops 230.2-265.1 ps from the clock pin at SS
slice_signoff_2,2026-12-21,353bef1 (layout of slice_route_2),dmx_slice,sign-off,-55.2,-15270.0,-4.8,,0,4460.0,,52.9,SIGNOFF FAIL: setup (1015 endpoints; snoop_line into the entries' line registers) and hold at SS on one input; ir 0.51% VDD 0.60% VSS; gatesim 16 of 16; mutants 29 of 30; DRC LVS routing pass
top_place_7,2026-12-21,c4a276d with the flow of ab5bf37,dmx_top,place,-114.2,-5176.7,,,,14168.0,92878,64.5,write-data pins in the corridor of their own pool stack; 49 minutes on ten threads; worst path mc0_rwd_ready into the write-bus lane selects
top_cts_8,2026-12-21,c4a276d with the flow of ab5bf37,dmx_top,clock tree,-129.4,-63955.6,,,,15482.0,96905,65.9,flops 480.5-653.1 ps; register files 538.8-621.0 ps; partition pins 329.3-342.1 ps; after the repair that follows the tree
top_route_1,2026-12-21,c4a276d with the flow of b08612c,dmx_top,global route,-285.4,-86130.0,-249.0,129,,15482.0,96905,65.9,M3 overflow only (was 25280); repair after global routing stopped with GRT-0232 and is skipped; hold repair stopped after 25 minutes (9159 endpoints at FF); detailed routing started from the global routes
slice_eco_1,2026-12-21,first form of eco.tcl on the layout of slice_route_2,dmx_slice,route (ECO),-29.6,-1021.2,2.4,,0,,,,own session per corner and mode; 165 cells added; four clock-tree buffers swapped to SLVT moved the earliest flop by 16.3 ps; not used further
top_x1,2026-12-21,c4a276d with exclusive regions (flow of 4af57e0 before its anchors),dmx_top,global place,-859.9,-548268.1,,,,,,,four regions made global placement 47% longer in wire (1.59 m); stopped in repair
top_place_8,2026-12-21,c4a276d with the flow of 4af57e0,dmx_top,place,-22.5,-111.7,,,,13992.2,92326,64.3,handshake registers fixed on sites at the east edge and the corridors' ends; slice code pins south; no gate cloning; 46 minutes on four threads
top_cts_9,2026-12-21,c4a276d with the flow of 4af57e0,dmx_top,clock tree,-143.9,-91811.5,,,,15314.9,96400,65.7,tree of top_place_8 on four threads; flops 523.3-731.7 ps; register files 583.3-688.2 ps; partition pins 340.6-356.6 ps; worst paths from the release strobes at the east edge into the write-bus queue's clock gates
top_route_2,2026-12-21,c4a276d with the flow of 4af57e0 (global routes of top_route_1; names fixed by 44556fb),dmx_top,route,-198.1,-83381.7,,,39,15482.0,96905,65.9,detailed routing in seven passes (63826 to 39 violations; 12 shorts) in 2 h 59 min on eleven threads; 43.1 GB peak; no antenna violation; GDS 261 MB
top_signoff_1,2026-12-21,44556fb (layout of top_route_2),dmx_top,sign-off,-198.1,,-144.6,,121,,,,SIGNOFF FAIL: slack; clocks (port skew 130.2 ps); electrical slew; ir 7.84% VDD 9.85% VSS; lvs 8 shorts; drc 121 markers; macros LEF pins; rtl; structure (26 unread inputs now allowed); bench gatesim equiv mutants coverage sdc constrained crossings power pass
top_rtl_compare,2026-12-21,4c2e649 (netlist of top_route_2),dmx_top,sign-off,,,,,,,,,"routed netlist proved equal to the RTL in 19,067 of 19,068 points (scan_out aside) once recoded, folded, dropped, merged and copied registers are paired; the rtl check pairs by name and misses them"
top_grid_1,2026-12-21,4c2e649 (placement of top_place_8),dmx_top,pdn,,,,,,,,,stand-in analyze_power_grid with the sign-off's resistances and the power of top_signoff_1 on the old grid and feed points: 7.73% VDD and 9.93% VSS (sign-off 7.84% and 9.85%); M9 and V8 take 4.6 points of the VDD drop
top_grid_2,2026-12-21,4c2e649 with the new pdn_top.tcl (placement of top_place_8),dmx_top,pdn,,,,,,,,,stand-in; M8 and M9 1.5 um straps on 5 um a rail (60% metal) and straps over the pool banks; 16 um pads: 1.55% VDD and 1.70% VSS; worst at the partitions
top_grid_3,2026-12-21,4c2e649 with the new pdn_top.tcl (placement of top_place_8),dmx_top,pdn,,,,,,,,,stand-in; top M7 over the partitions at 5.4 um a rail: 1.07% VDD and 1.11% VSS
top_grid_4,2026-12-21,4c2e649 with the new pdn_top.tcl (placement of top_place_8),dmx_top,pdn,,,,,,5056,,,stand-in; top M7 over the partitions at 2.7 um a rail: 0.98% and 0.91% on full pads; 1.12% and 1.26% on three points a pad; 1.47% and 1.75% on one; deck on M4 to M9: M4.W.3 at every V4 array of the banks (0.216 um M5)
top_grid_5,2026-12-21,4c2e649 with the new pdn_top.tcl (layout of top_route_2),dmx_top,sign-off (ir only),,,,,,,,,grid of top_grid_4 on a copy of the routed top: ir PASS 1.198% VDD and 1.4766% VSS at a clock delay buffer at (91.3; 200.6) um; on the placed copy the check stopped (extraction found no routed net)
top_grid_6,2026-12-21,4c2e649 with the new pdn_top.tcl (placement of top_place_8),dmx_top,pdn,,,,,,0,,,final grid: bank M5 0.12 um on 1.08 um; stand-in 1.12% VDD and 1.30% VSS; deck on all M4 to M9 and V4 to V8 shapes: stock rules only; check_power_grid passes; the 3_pdn stage on the floorplan of top_place_8 gives the same shapes
top_grid_7,2026-12-21,4c2e649 with the new pdn_top.tcl (layout of top_route_2),dmx_top,sign-off (ir only),,,,,,,,,final grid on a copy of the routed top: ir PASS 1.1979% VDD and 1.4766% VSS (limit 2%); with the partition 1.71% and 2.08% (limit 3%)
top_cts_10,2026-12-21,f66c93d flow on the placement of top_place_8,dmx_top,clock tree,-82.7,-15781.2,,,,15774.4,97753,66.2,placed trunk with balanced taps leaves and gates; top flops 401.2-496.5 ps SS and 253.4-306.1 ps FF on estimated wires; partition pins 209.9-210.9 ps; flat clock check passes (skew 95.3 ps; insertion 495.4 ps; estimate); scan chains reordered by leaf and shift simulation passes; WNS after the repair that follows the tree
top_cts_11,2026-12-21,f66c93d flow on the placement of top_place_8,dmx_top,clock tree,-106.7,-24971.3,,,,,,,as top_cts_10 with a buffer every 50 um on the east taps; top flops 399.9-507.4 ps SS estimated; WNS after the repair that follows the tree (trunk buffers swapped to SLVT by that repair; now held)
top_grt_6,2026-12-21,f66c93d flow on top_cts_10,dmx_top,global route,-494.2,-270386.5,,387,,,,,clock nets on M2 to M7: trunk routed on M2 and M3; flops 435.7-585.6 ps; no repair; worst write-bus strobes into the line gates' enables
top_grt_7,2026-12-21,f66c93d flow on top_cts_11,dmx_top,global route,-511.4,-255310.3,-49.3,387,,,,,clock nets on M4 to M7; flops 381.1-501.6 ps; partition pins 187.9-200.6 ps; no repair; worst read_slot into the north corridor's lane registers (411 ps slew on a placement buffer's long wire); hold at FF -49.3 ps on 1456 endpoints (input ports)
top_grt_8,2026-12-21,f66c93d flow on top_cts_11,dmx_top,global route,,,,387,,,,,repair on global routes (GRT_REPAIR=1): repair_design reported no iteration in 30 minutes and was stopped
slice_place_5,2026-12-21,c4a276d netlist with the flow of 4c2e649 and this record's floorplan,dmx_slice,global route (probe),-57.4,-7120.5,,0,,4406.2,30863,52.8,outline 146.880 x 73.440 um for the die-area goal; committed tree 281.8-312.3 ps on estimated wires and -2.5 ps after its repair; global routes before repair: the 20 worst endpoints are snoop_line into the entries
slice_place_fence,2026-12-21,c4a276d netlist with the flow of 4c2e649 and this record's floorplan,dmx_slice,cts,-45.4,-11071.4,,,,,,,56 snoop registers fenced at the entries' centre; worst snoop path -29.4 ps after the tree against -10.6 ps without the fence; dropped
slice_route_3,2026-12-21,c4a276d netlist with the flow of this record's commit (tree scripts of 4c2e649),dmx_slice,route,-69.8,-10196.7,,0,0,4554.8,32823,54.2,flow's own extraction at SS; snoop registers clocked 40 ps early; 937 hold buffers; detailed routing 59.5 minutes on six threads (19.4 GB peak); allocation net of 105 loads at 399 ps slew
slice_signoff_3,2026-12-21,this record's commit (layout of slice_route_3),dmx_slice,sign-off,-69.8,-10360.0,2.5,,0,4497.2,32823,54.2,SIGNOFF OPEN in the recorded run with the pending rows of commit 056f02e (FAIL before them): setup (764 endpoints; snoop_line into the entries and the inputs behind hold buffers); slew 52 pins (allocation net); port-register skew 44.8 ps (snoop lead); hold met at SS TT FF; die 10787 um2; ir 0.60%; DRC LVS routing bench gatesim mutants pass
slice_place_6,2026-12-21,c4a276d netlist with the flow of f66c93d and this record's slice stages,dmx_slice,global route,-2.3,-10.5,,0,,,,,probe: MAX_WIRE_LENGTH=50 and a 30 ps snoop lead; the gate's nearest net gave 42.5 ps; the allocation nets stayed at 86 and 46 loads; not routed
top_place_9,2026-12-22,c4a276d with the flow of f66c93d (grid of 98b4160; partition views of slice_route_3),dmx_top,place,7.2,0.0,,,,14407.5,94414,64.8,die 249.264 x 375.840 um for the partition's new outline; rebuilt grid; repeaters on nets over 100 um (2341 buffers in 1998 nets); 42 minutes on six threads
top_cts_12,2026-12-22,c4a276d with the flow of f66c93d on top_place_9,dmx_top,clock tree,-67.0,-2392.7,,,,,,,placed trunk; top flops 384.7-495.2 ps on estimated wires; partition pins 213.5-214.1 ps; pool bank 0 at 552.2 ps (fed from the south band; fixed in 461c113); 16 chains reordered by leaf; WNS after the repair that follows the tree
top_grt_9,2026-12-22,c4a276d with the flow of f66c93d on top_cts_12,dmx_top,global route,-394.1,-182923.4,-63.9,770,,,,,no repair; clock nets on M4-M7: flops 384.6-500.3 ps and partition pins 208.4-216.4 ps at SS; worst read_slot (south corridor) into the north corridor's lane registers; hold at FF -63.9 ps on about 1570 endpoints (input ports) before hold repair
top_place_10,2026-12-22,c4a276d with the flow of this record's commit (read slot anchored in the east strip),dmx_top,place,-11.8,-26.5,,,,,,64.8,as top_place_9 with u_wbus/read_slot fixed beside the write-bus handshake registers at the middle of the east edge; 42 minutes on eight threads
top_cts_13,2026-12-22,c4a276d with the flow of this record's commit on top_place_10,dmx_top,clock tree,-49.3,-4124.5,,,,,,,top flops 401.7-489.0 ps; register files 427.7-454.9 ps (bank drivers within 80 um); partition pins 213.4-214.2 ps on estimated wires; WNS after the repair that follows the tree
top_grt_10,2026-12-22,c4a276d with the flow of this record's commit on top_cts_13,dmx_top,global route,-263.5,-92437.0,,774,,,,,no repair; flops 399.2-497.3 ps and partition pins 208.1-216.6 ps at SS (window of both levels 109.6 ps); worst now the write-bus write_left strobes into the line data's clock-gate enables; the read-slot class gone from the top of the list
slice_release_1,2026-12-22,2df3bad (layout of slice_route_3),dmx_slice,sign-off (release),-69.8,-10360.0,2.5,,0,4497.2,,54.2,signoff run --release: SIGNOFF FAIL on slack (setup -69.8 ps SS; 764 endpoints); clocks (port skew 44.8 ps against 44.45 ps); electrical (slew 52 pins at SS); the other 26 checks pass; 27 minutes on four cores
rtl_retry,2026-12-22,2df3bad (netlist of top_route_2),dmx_top,sign-off (rtl only),,,,,,,,,signoff 1.6d rtl check on the same netlist: same 4 outputs (mcN_rwd_valid); 3725 of 15045 next states; 88 and 81 unpaired registers; the tool: row stands
top_grt_11,2026-12-22,2df3bad flow and a probe script on top_grt_10,dmx_top,global route,-214.5,-90076.7,,,,,,,probe: repair_design with the wire limit on the global routes (737 buffers on 697 nets; 2 min) took setup from -263.5 ps; tie-low net of the crossbar at 1288 ps slew not yet split
top_hold_1,2026-12-22,this record's commit on top_grt_10,dmx_top,hold,-217.1,-98811.8,-1.9,,,16988.8,108192,67.6,electrical stage (845 tie cells; 737 repeaters) -217.0 ps; hold chains 6350 BUFx2 before 2902 endpoints in 400 s (2832 met; 67 setup-bound; 3 at 8 buffers); 52 scan-enable pins of the line gates left at 650.6 ps slew
top_route_3,2026-12-22,this record's commit on top_hold_1,dmx_top,route (stopped),,,,,,,,,first detailed-routing pass stopped after 36 min at 30% of the die with 45937 violations (top_route_2: 14923 at 11 min); not routed
slice_route_4,2026-12-22,8c4cfb3 on slice_route_3 (8_droute.odb),dmx_slice,ECO (routing not finished),-6.0,-66.3,10.0,,,,,,ECO before routing: 6 load splits (allocation net 105 loads); 77 hold buffers to SLVT on 577 failing endpoints; setup repair (338 resized; 16 buffers); 82 hold chains; figures on placement estimates of changed nets; detailed routing of the changed nets 14821 then 1606 violations after two passes; the third pass stopped with DRT-1231 on a scan-enable pin; not routed
slice_route_5,2026-12-22,dea0f3e flow (c4a276d netlist),dmx_slice,route,-36.6,-6872.6,,,0,4577.4,33005,54.1,whole rebuild from the committed files on a new machine; snoop lead 30 ps by a BUFx2 SLVT delay cell at u_snoop_input_gate/u_icg (0.7 ps from the target); the second gate copy u_icg_part1 keeps no lead and its registers head the worst path (snoop_line[28] into entry 18); detailed routing 63.5 min on six threads (12.3 GB peak; 0 violations); die 147.744 x 73.440 um from the committed floorplan (10850 um2; not yet explained against the 146.880 um of slice_route_3); flow's own extraction at SS; not signed off
top_place_11,2026-12-22,dea0f3e flow with PLACE_PAD=1 (partition views of the placed slice_route_5),dmx_top,place (failed),,,,,,,,,one site of padding each side in global and detailed placement at density 0.60; global placement ended; check_placement failed with 133 padding violations on pre-placed registers (u_conflict_ingress/u_first and u_wbus write_left); not judged; TOP_PLACE_PAD left at 0
top_place_12,2026-12-22,dea0f3e flow with PLACE_PAD=1 and density 0.50,dmx_top,place (failed),,,,,,,,,as top_place_11 at density 0.50; same 133 padding violations
slice_route_6,2026-12-22,4d2768b flow (c4a276d netlist),dmx_slice,route,-32.5,-4341.0,,,0,4532.1,33140,54.6,whole rebuild; core width capped by the die-area goal (146.880 x 73.440 um; 10786.9 um2); both snoop gate copies led 30 ps by BUFx3 SLVT from clknet_1_0__leaf_clk; detailed routing 67 min on six threads (12.2 GB; 0 violations); flow's own extraction at SS; worst path RwD header registers (late gated branch 318.3 ps) into the RwD queue (leaf at 262.1 ps)
slice_signoff_4,2026-12-22,this record's commit (layout of slice_route_6 without ECO),dmx_slice,sign-off,-32.5,-4112.0,1.7,,0,4532.1,33140,54.6,SIGNOFF FAIL only on the stale port-skew pending row (port skew now 30.2 ps against 44.45); open setup -32.5 ps (400 endpoints) and slew on 4 pins at SS (scan-enable pins of u_req_input_gate copies 370.5 ps); hold +6.7 SS +1.7 FF; die 10786.9 um2 (goal met); ir 0.60%; DRC LVS routing equivalence rtl gatesim bench mutants pass
slice_route_7,2026-12-22,7c3a8df flow on slice_route_6 (8_droute.odb),dmx_slice,ECO and route,1.0,0.0,6.1,,0,4544.8,33280,54.7,ECO: 80 clock leaves one threshold slower by slack (TNS -4341 to -1413 ps); two load splits; 8 hold buffers to SLVT; setup repair (377 resized; 16 buffers); 119 hold chains; 2 slew buffers on the scan enable; every signal net routed again in 44.5 min on eight threads (0 violations; -3.6 ps routed); then 12 threshold swaps with their nets routed again (0 violations; 16 min); flow's own extraction +1.0 ps at SS
slice_signoff_6,2026-12-22,this record's commit (layout of slice_route_7),dmx_slice,sign-off,1.0,0.0,6.1,,0,4544.8,33280,54.7,SIGNOFF PASS (28 checks; no pending row): setup +1.0 SS +86.7 TT +118.0 FF; hold +21.4 SS +6.1 FF; flop skew 55.3 ps; port skew 34.9 ps; ir 0.60%; die 10786.9 um2; DRC LVS routing equivalence rtl gatesim bench coverage mutants pass
top_place_13,2026-12-22,4d2768b flow with PLACE_PAD=1 (partition views of the placed slice_route_6),dmx_top,place (failed),,,,,,,,,fixed cells given no padding through get_cells; 143 of 146 names not found (escaped brackets); check_placement failed with 132 padding violations
top_place_14,2026-12-22,4d2768b flow with dpl::set_padding_inst,dmx_top,place (failed),,,,,,,,,fixed cells given no padding on the database instance; check_placement failed with 5 padding violations on anchors beside tap cells
top_place_15,2026-12-22,bfa7a3e flow with PLACE_PAD=1 (partition views of the placed slice_route_6),dmx_top,place,3.6,0.0,,,,14713.0,97210,65.0,taps and fixed cells keep no padding; check_placement passed; 41 min on six threads beside the partition's runs; timing with the placed partition's views (ideal clocks)
top_route_4,2026-12-22,bfa7a3e flow on top_place_15 (7_electrical.odb; no hold repair),dmx_top,route (stopped),,,,,,,,,first detailed-routing pass alone (ROUTE_ITERATIONS=1) on eight threads; 28782 violations at 30% and 53381 at 50% of the die; stopped unfinished at the end of the session; padding not shown to help
slice_release_2,2026-12-23,176604c (layout of slice_route_7),dmx_slice,sign-off (release),1.0,0.0,6.1,,0,4544.8,33280,54.7,signoff run --release: SIGNOFF PASS (29 checks; record 16 of 16 figures equal); 37 minutes on four cores
top_place_16,2026-12-23,176604c (partition views of slice_route_7),dmx_top,place,2.9,0.0,,,,14557.0,95861,64.8,whole build from synthesis with the signed-off partition's views; die 249.696 x 375.840 um; 56 minutes on ten threads beside a four-core sign-off run
top_cts_14,2026-12-23,176604c on top_place_16,dmx_top,clock tree,-42.5,-4784.9,,,,,,,top flops 390.1-513.2 ps on estimated wires (40 flops of write-bus line 2's gated branches at 511-513 ps); register files 408.1-488.5 ps; partition pins 213.7-214.1 ps; tree 740 s and repair 287 s
top_grt_12,2026-12-23,176604c on top_cts_14,dmx_top,global route,-203.8,-51482.1,,1033,,,,,no repair (-283.5 ps after routing); electrical stage -203.8 ps; flops 388.1-517.7 ps and partition pins 208.3-216.0 ps at SS (window of both levels 129.6 ps); worst u_ce buffer counts into its output register pair; 1030 overflow on M3
top_hold_2,2026-12-23,176604c on top_grt_12,dmx_top,hold,-203.8,-53022.1,1.5,,,17105.3,109341,67.6,6135 BUFx2 chain buffers before 2868 endpoints (2.6% of cell area; 2579 before the link slot registers; 1322 before pool bank inputs); hold +1.5 ps at FF on global routes; 621 s
top_route_5,2026-12-23,176604c on top_hold_2,dmx_top,route (stopped),,,,,,,,,first detailed-routing pass on ten threads: 150730 violations after 75 minutes (M2 eolKeepOut 35061; M3 shorts 17582; M2 shorts 14246); peak 43.6 GB; stopped at the start of the second pass; no markers (the router writes them from the second pass on)
top_route_6,2026-12-23,176604c on top_grt_12 (7_electrical.odb; no hold chains),dmx_top,route (stopped),,,,,,,,,control: first detailed pass alone on ten threads stopped after 30% with 33435 violations (19:39 elapsed; top_route_5 with hold chains 39767 at that point)
top_route_7,2026-12-23,176604c on top_cts_14 (7_grt.odb; no electrical stage or hold chains),dmx_top,route (stopped),,,,,,,,,control: first detailed pass alone on ten threads stopped after 30% with 16348 violations (15:07 elapsed); the electrical stage doubles the count there
top_route_8,2026-12-23,trial electrical stage (ties of macro pins merged 8 to 1) on 7_grt.odb of top_cts_14,dmx_top,route (stopped),,,,,,,,,trial: 64 ties kept and 448 merged at the pool banks' wmask_in pins; first pass 33484 violations at 30% against 33435 without the merge (no gain; trial not kept in the flow)
top_route_9,2026-12-23,trial electrical stage without repair_design (ties only) on 7_grt.odb of top_cts_14,dmx_top,route (stopped),,,,,,,,,trial: ties alone give 30133 violations at 30% of the first pass (16348 without the stage; 33435 with it); setup -221.2 ps; not kept
top_route_10,2026-12-23,d0a33b6 with unloaded cells removed and the routing reserve set in the electrical and hold stages (7_hold.odb),dmx_top,route (stopped),-194.5,-50243.2,,,,17063.6,108730,67.5,418 unloaded cells removed; 123 TIELO and 532 TIEHI ties; 6132 hold-chain buffers; first pass 39041 violations at 30% (39767 before); stopped 34 min in
top_route_11,2026-12-23,f00b38e (7_guides.odb: global routes made again on the final placement after top_route_10's stages),dmx_top,route (stopped),,,,518,,,,,overflow 518 edges (M3 516; 1033 in top_grt_12); guide layer shares as in 7_grt; first pass 16367 violations at 30% (39041 on the incremental routes) and 68400 at its end (59 min; M2 eolKeepOut 23988); pass 2 22458 (74 min); pass 3 19723 (50 min); 61 to 66% of the markers in the upper half of the request ingress (x 20 to 95 um; y 195 to 340 um); peak 46.3 GB; stopped at the start of pass 4 (3 h 4 min in); no routed database
top_place_17,2026-12-23,f00b38e flow with TOP_PLACE_PAD=1 (signed-off partition's views; synthesis to scan of top_place_16),dmx_top,place,-18.3,-508.3,,,,,97078,65.0,one site of padding beside every movable cell; 2263 s on ten threads; not yet taken through the tree and remade guides; meant to be judged by the first routing pass at 40% of the die against 16367 at 30% in top_route_11
top_guides_3,2026-12-23,f00b38e flow with TOP_PLACE_PAD=1 on top_place_17 (6_cts to 7_guides),dmx_top,global route,-239.0,-126298.5,,129,,,110295,67.8,"tree -66.8 ps/-18.4 ns; global routes -191.9 ps, overflow 259; electrical -253.5 ps/-147.7 ns; 6149 hold-chain buffers before 2851 endpoints (2842 met, 8 stopped by setup, 1 at 8 buffers); remade guides overflow 129 (M5), wire 1814572 um; 2529 s from the tree to the guides on 14 threads"
top_route_12,2026-12-23,f00b38e scripts with TOP_PLACE_PAD=1 TOP_ROUTE_ITERATIONS=3 TOP_ANTENNA_ROUNDS=0 (the defaults of 35afe36) on 7_guides of top_guides_3,dmx_top,route,,,,,807,,,,"four passes in 3 h 2 min on eleven threads: 64278 (49 min), 18424 (67 min), 15986 (45 min), 807 (21 min; 135 shorts, 324 M2 eolKeepOut); peak 47.0 GB; 0 antenna violations; first top routed with the signed-off partition; GDS 288 MB"
top_signoff_2,2026-12-23,93679ec (layout of top_route_12),dmx_top,sign-off,-220.6,,-20.0,,158,17076.4,,,"SIGNOFF FAIL in 82 min on 12 cores: 19 passed; failed macros, ir (1.10% VDD 1.16% VSS) and levels only on pending rows that no longer fail; open slack (hold -8.8 SS -20.0 FF on 5/13 endpoints; output setup -85.8), clocks (port skew 47.5 ps; clock slew 131.9 ps TT on 3 pins), electrical (74 slew pins), lvs (85 shorts), routing (778 markers), drc (158 markers), rtl (tool row)"
top_eco_1,2026-12-23,7c2577c on 8_droute of top_route_12,dmx_top,ECO global routes,-88.6,-15241.7,10.0,,,,,,"8_eco_grt.odb in 1330 s on eight threads, SS and FF loaded: 261 clock gates one Vt faster, 9 port-register leaves one Vt slower (+7.2 ps), u_ce/out_select moved to a near leaf (slew 150.3 to 24.5 ps), 2 launch registers ahead of a delay buffer, 61 nets split (146 buffers), setup repair on the worst half of 2899 endpoints (-220.5 to -88.6 ps), 299 hold-chain buffers on 287 endpoints, 74 slew buffers; 628 cells added, 850 nets rerouted; detailed route stopped after a fifth of its first pass (20747 violations, 40.4 GB), not used"
top_release_1,2026-12-23,ac3a0e5 (layout of top_route_12),dmx_top,sign-off (release),,,,,,,,,"signoff run --release -j 9: cut off when the machine was shut down, with routing, drc, clocks and ir still running; its log had shown lock to macros passing and electrical, slack, lvs (85 shorts) and rtl failing, as in top_signoff_2; no verdict; the build folder was lost with it"
slice_route_8,2026-12-24,c84e2ca (empty build folder),dmx_slice,route and views,1.0,0.0,6.1,,0,4544.8,33280,54.7,"whole partition rebuilt from the RTL with stage threads pinned (6, ECO stages 8): every flow figure as in slice_route_6 and slice_route_7; 3 h 6 min from the RTL to the views"
slice_signoff_7,2026-12-24,c84e2ca (layout of slice_route_8),dmx_slice,sign-off,1.0,0.0,6.1,,0,4544.8,33280,54.7,"SIGNOFF PASS (28 checks) in 33 min on four cores; figures as in slice_signoff_6: setup +1.0 SS +86.7 TT +118.0 FF; hold +21.4 SS +6.1 FF; flop skew 55.3 ps; ir 0.60%"
slice_release_3,2026-12-24,c84e2ca (layout of slice_route_8),dmx_slice,sign-off (release),1.0,0.0,6.1,,0,4544.8,33280,54.7,"signoff run --release: SIGNOFF PASS (29 checks; record 16 of 16 figures equal); 38 min on four cores"
top_guides_4,2026-12-24,c84e2ca and 8bd38c2 (views of slice_route_8; empty build folder),dmx_top,hold chains,-253.5,-155537.7,,,,,110295,,"rebuilt from synthesis: placed -18.3 ps, tree -66.8 ps, global routes -191.9 ps, electrical -253.5 ps, 110295 cells after chains, all as top_place_17 and top_guides_3; the ECO on global routes (7_eco) moved one launch register (-253.7 to -231.7 ps) and stopped with EST-0104 at its first split buffer; no detailed route"
slice_place_7,2026-12-24,first repaired RTL before 2b0b511 (not kept; write stage with data enables),dmx_slice,place,37.1,0.0,,,,5056.0,35067,59.1,"first placement of the repaired RTL (record bench_ordering); 5,434 um2 at synthesis against 4,766 um2 before the repair; not routed"
slice_place_8,2026-12-24,2b0b511 with the ring of 2bd6a6d (write stage ring behind clock gates),dmx_slice,place,22.2,0.0,,,,4920.3,33733,57.8,"ring entries behind five clock gates; table 2,621 um2 with the answered state read through valid and not answered; not routed"
slice_place_9,2026-12-24,d9a767d (registered open flag),dmx_slice,place,32.5,0.0,,,,4753.0,33009,56.1,"table 2,419 um2 (2,299 before the repair); 5,082 um2 at synthesis; taken on to slice_route_9"
top_place_18,2026-12-24,d9a767d (placed partition views of the repaired RTL),dmx_top,place,1.4,0.0,,,,14818.6,97744,64.9,"probe of the repaired top logic beside the partition's route: die 250.560 x 375.840 um; partition timing meaningless (placed views); not taken further"
slice_route_9,2026-12-24,d9a767d RTL and 850e74f flow (empty build folder),dmx_slice,route and views,2.2,0.0,5.3,,0,5021.2,35858,59.3,"repaired ordering RTL: tree -7.3 ps, global routes -4.3 ps, hold -5.8 ps, ECO -26.5 to -15.9 ps with 35 leaves and 114 hold buffers, threshold ECO 14 swaps to +2.0 ps (first try stopped with DRT-1231; now routes every net); detailed route 33 min with 0 violations"
slice_signoff_8,2026-12-24,850e74f (layout of slice_route_9),dmx_slice,sign-off,8.4,0.0,5.3,,0,5021.2,35858,59.3,"SIGNOFF PASS (28 checks) in 12 min on five cores: setup +8.4 SS +85.0 TT +122.1 FF; hold +17.9 SS +15.2 TT +5.3 FF, func and shift alike with gated registers timed in shift; port skew 27.7 ps; ir 0.51/0.60%; mutants 29 of 30, 20 of 20"
slice_release_4,2026-12-24,850e74f (layout of slice_route_9),dmx_slice,sign-off (release),8.4,0.0,5.3,,0,5021.2,35858,59.3,"signoff run --release: SIGNOFF PASS (29 checks; record 16 of 16 figures equal); 27 min on four cores beside the top's placement and tree"
top_guides_5,2026-12-24,850e74f (RTL of d9a767d; views of slice_route_9),dmx_top,hold chains,-201.8,-95319.3,,536,,,111311,67.7,"repaired RTL on the signed-off partition: placed +6.8 ps, tree -59.3 ps, global routes -264.2 ps (overflow 536, 517 on M3), electrical -201.3 ps, 6,326 hold-chain buffers before 3,042 endpoints; die 250.560 x 375.840 um; not routed"
top_route_13,2026-12-24,850e74f (RTL of d9a767d; views of slice_route_9) on 7_hold of top_guides_5,dmx_top,route,-211.3,-126932.0,,151,11,,111311,67.7,"guides remade from the hold stage (overflow 151, 130 on M3); seven passes in 1 h 27 min on eleven threads: 66114 (23 min), 20683 (26 min), 18696 (22 min), 1070 (12 min), 75, 11, 11; peak 47.7 GB; 0 antenna violations; 2 shorts left; wire 1603095 um; finish 182 s; first top routed with the repaired RTL"
top_signoff_3,2026-12-24,7c9a700 (layout of top_route_13),dmx_top,sign-off,-211.3,-120400,-10.2,,183,17228,,,"SIGNOFF OPEN in 65 min on 12 cores: 22 passed; open slack (2723 endpoints; output setup -95.8; hold -1.6 TT -10.2 FF on 2/25 endpoints), clocks (port skew 65.1 ps SS), electrical (191 slew pins SS), lvs (2 shorts), routing (11 markers), drc (183 markers in 3 rules), rtl (tool row, tried again); ir 1.11% VDD 1.17% VSS; 312.1 mW"
top_eco_2,2026-12-25,722462b on 8_droute of top_route_13,dmx_top,ECO global routes,-75.4,-9155.7,9.7,,,,,,"8_eco_grt.odb in 774 s on eight threads, SS and FF loaded: 673 cells added, 1851 Vt swaps, 10 port leaves one Vt slower, 146 split buffers, setup -211.3 to -75.4 ps, 335 hold-chain buffers on 320 endpoints, 47 slew buffers; detailed route stopped in its third pass with DRT-1231 on u_birsp_ingress/pick[3][7] SI (72953, 11395 after passes 1 and 2); not used"
slice_route_10,2026-12-25,ce0dd0e RTL (held-read repair) and ee5a73f flow,dmx_slice,route and views,-42.8,-2165.8,,,0,5207.1,36704,60.5,"placed +36.2 ps at 57.0%; tree -14.7 ps, global routes -25.3 ps, hold -22.6 ps; ECO from -58.1 ps extracted (61 leaves, 111 hold buffers, every net routed again); threshold ECO stopped on a footprint change, finished from 8_eco; worst wbus_taken into the write stage's head (select gates 35 um from the port); LEF equal to slice_route_9's"
slice_signoff_9,2026-12-25,ee5a73f (layout of slice_route_10),dmx_slice,sign-off,-35.0,-1257.0,-1.4,,0,5149.6,,60.5,"SIGNOFF FAIL in 15 min on five cores: 26 passed; setup -35.0 ps SS on 116 endpoints (wbus_taken into the write stage's head), hold -1.4 ps SS on one input register, 75 slew pins at SS on one tie net of 155 loads in the table; TT and FF met; port skew 30.2 ps; ir 0.51/0.60%; mutants 28 of 30 and 20 of 20"
slice_route_11,2026-12-25,ce0dd0e RTL (held-read repair) and 5203342 flow,dmx_slice,route and views,3.3,0.0,,,0,5248.4,37520,60.9,"from the floorplan: a tie per load (535 ties), wbus_taken logic pulled halfway to the head registers and 40 ps port margin at placement (+25.0 ps with the margin), root delay trimmed to 322 ps at the tree (one of two removed); tree -23.0 ps, global routes -10.8 ps, hold -11.6 ps; ECO from -29.0 ps extracted; threshold ECO 55 clock-path cells faster and 41 setup swaps; flops 225.4 to 265.4 ps in the SS view; LEF equal to slice_route_10's"
slice_signoff_10,2026-12-25,5203342 (layout of slice_route_11),dmx_slice,sign-off,3.3,0.0,2.9,,0,5190.8,,60.9,"SIGNOFF PASS in 15 min on six cores: 28 passed, nothing pending; setup +3.3 SS +81.1 TT +116.1 FF; hold +21.0 SS +11.6 TT +2.9 FF; 0 slew pins; port skew 24.1 ps; ir 0.51/0.60%; mutants 29 of 30 and 20 of 20; 48.9 mW"
top_signoff_5,2026-12-25,5203342 (layout of top_route_13 with the partition of slice_route_11),dmx_top,sign-off,-211.3,-120600,-10.2,,183,17228,,,"SIGNOFF OPEN in 58 min on nine cores: 22 passed (levels passes on slice_signoff_10); open slack (2728 endpoints; output setup -95.8 on 159; hold -1.6 TT -10.2 FF on 2/25 endpoints), clocks (port skew 65.1 ps SS), electrical (191 slew pins SS), lvs (2 shorts), routing (11 markers), drc (183 markers in 3 rules), rtl (tool row, tried again); ir 1.13% VDD 1.18% VSS; 314.25 mW"
