level,run,rtl,stage,setup_wns_ss_ps,setup_tns_ss_ps,hold_wns_ff_ps,overflow,drc,cells,area_um2,utilization_pct,record,note
rob_port,place_first,5e10f06,placement,+34.4,0,-0.6,"461,084 (route_probe)",n/a,"36,784","6,749",60.0,rob_port/place_first.rst,
rob_port,route_first,29df415,"GDS, ECO",+17.7,0,-0.1,0,"0 (4 after the ECO), deck passes","40,631","7,292",64.8,rob_port/route_first.rst,
rob_port,route_second,c043ccf,"GDS, whole sign-off",+5.5,0,+6.9,0,"0, deck passes","43,374","7,550",66.4,rob_port/route_second.rst,
rob_port,route_third,c043ccf,"GDS, whole sign-off",+5.5,0,+6.9,0,"0, deck passes","43,374","7,550",66.4,rob_port/route_third.rst,
rob_port,route_gates,ea71392,"GDS, whole sign-off (FAIL: structure, clock slew at TT)",+4.2,0,+6.6,0,"0, deck passes","41,462","7,351",64.7,rob_port/route_gates.rst,
rob_port,route_span,40e735f,"GDS, whole sign-off (FAIL: slack)",-6.1,-11.2,+6.5,0,"0, deck passes","41,334","7,372",64.9,rob_port/route_gates.rst,
rob_port,route_leaves,40e735f,"GDS, whole sign-off (FAIL: clock slew at TT, 8 pins)",+19.1,0,+4.7,0,0,"41,434","7,389",65.0,rob_port/route_gates.rst,
rob_port,route_groups,40e735f,"GDS, whole sign-off (SIGNOFF PASS, 27 checks)",+17.1,0,+6.2,0,"0, deck passes","41,557","7,405",65.2,rob_port/route_gates.rst,
rob_port,route_chain_ends,40e735f,"GDS, whole sign-off (SIGNOFF PASS, 27 checks)",+6.7,0,+5.8,0,"0, deck passes","41,452","7,393",65.1,rob_port/route_chain_ends.rst,
lubina_rob,floorplan_m7_rails,,floorplan,,,,,,,,,lubina_rob/floorplan.rst,PDN-0179: VSS rails under M6 straps not connected
lubina_rob,global_place_timing_driven,,global_place,,,,,,,,,lubina_rob/global_place.rst,stopped after 30 min in virtual repair (memories' Liberty units read first)
lubina_rob,place_5um_channels,,place,-1193.9,-1296663.0,,0.10,,,,,lubina_rob/floorplan.rst,DPL-0036: 308 repeaters in channels without rows (slack from repair_timing before legalization)
lubina_rob,place_inclusive_field,,place,-1643.5,-1872790.4,,0.10,,,,,lubina_rob/floorplan.rst,DPL-0036: 333 cells outside the field's members inside the inclusive field region (slack from repair_timing before legalization)
lubina_rob,place_suggested_field,,detailed_place_probe,,,,0.10,,,,,lubina_rob/floorplan.rst,DPL-0036: 154 cells outside the field's members inside the suggested field region
lubina_rob,place_field_guide,,place,-1946.7,-3046566.0,11.8,0.10 (global route probe: 251318),,79279,12387.1,,lubina_rob/place.rst,placed and legal; setup misses the -62 ps target in the retire and arbiter logic
lubina_rob,place_pipelined_48,,place,-331.4,-135233.5,-92.8,0.10,,72165,11227.9,,lubina_rob/place.rst,placed and legal; return bus to the far partitions left at a 4 ns slew (no slew limit on the partition pins)
lubina_rob,place_max_transition,,place,-211.8,-75687.0,-83.3,56467 (global route probe of the global placement),,74055,11972.1,,lubina_rob/place.rst,placed and legal; the probe overflows on M2 M4 and M6 over the memory block
lubina_rob,place_band_38,,place,-749.0,-594856.5,0.5,1927 (probe of the global placement; 622 with M6 and M7 at 5%),,70894,11205.9,,lubina_rob/place.rst,38.88 um band under the memories; the placement stage repairs slew and capacitance only
lubina_rob,cts_trunk,,cts,-838.1,-870003.8,3.3,,,79824,12373.7,,lubina_rob/clock_tree.rst,core_clk trunk to the partitions; insertion 466.6 to 684.3 ps and skew 217.7 ps at SS against 600 and 100
lubina_rob,global_route_cts_trunk,,global_route,,,,662 (probe of the clock tree database after five rounds),,,,,lubina_rob/route_probe.rst,global routing stage stopped by hand in round 17 of 50 after 57 min; overflow left at the foot of the fabric field
lubina_rob,place_rtl_rework_1,,place,-443.1,-108038.0,-88.6,,,81211,,,lubina_rob/place_rtl_rework.rst,"first rework of the retire, arbiter, free-list, store, return and APB paths; floorplan of place_pipelined_48 (12.96 um band); apb configured into the arbiter grants now worst"
lubina_rob,place_rtl_rework_2,,place,-173.4,-3179.0,-83.3,,,82422,,,lubina_rob/place_rtl_rework.rst,"second rework (arbiter enables, acknowledgement halves, registered read done, reset copies); floorplan of place_pipelined_48; APB status pick, refill grant and arbiter merge steering remain"
lubina_rob,place_field_61,,place,-643.1,-16731.1,0.6,5 (probe of the global placement),,79016,116875.0,,lubina_rob/route_probe.rst,"fabric field 60.9 um with pins on M5 and M7 in turn; die 1,000.9 x 243.0 um; reworked RTL, partition views of route_first; the placement repairs slew and capacitance only, no setup"
lubina_rob,cts_balance,,cts,-235.2,-3549.6,-13.9,,,90451,118331.3,,lubina_rob/clock_tree.rst,"place_field_61 through the clock tree with level balancing and a setup repair of 10% of the failing endpoints; core_clk 463.9 to 708.9 ps, skew 245.0 ps at SS; 8,957 hold buffers"
lubina_rob,cts_columns,,cts,,,,,,,,,lubina_rob/clock_tree.rst,"stopped after the tree: column roots on the trunk's leaves; trunk 437 ps to the partition pins, columns' latest registers 481.9 to 855.3 ps"
lubina_rob,cts_rework,,cts,-235.2,-5605.9,-14.6,,,89368,118188.5,,lubina_rob/clock_tree_rework.rst,"place_field_61 through the reworked clock tree stage (inverter trunk every 70 um, split root, builder buffers every 100 um, clusters of 15 in 10 um, one 80 ps window at SS); all core_clk sinks 505.7 to 598.3 ps, skew 92.6 ps at SS (estimate), 105.6 ps at FF; core_clk setup -96.4 ps"
lubina_rob,global_route_cts_balance,,global_route,,,,0 (router; repairs stalled),,,,,lubina_rob/global_route.rst,router converged in 14 rounds (21:56); the slew repair rerouted incrementally for every buffer and was stopped after 50 min
lubina_rob,global_route_cts_rework,,global_route,-547.2,-126241.6,-184.1,0,,90295,118256.1,,lubina_rob/global_route.rst,"no repairs at this stage; core_clk 527.6 to 825.4 ps at SS on the routes' parasitics, against 400.5 to 598.3 on the tree's estimate"
lubina_rob,place_rtl_rework_3,,place,-905.8,-40570.5,-76.1,,,83277,,,lubina_rob/place_rtl_rework.rst,"third rework (per-port APB pick copies, link write row per stream, request ring without bypass, hazard reads on per-port resets); floorplan of place_band_38, no setup repair in the placement stage; the arbiter grant loop (-905.8) and the window spread in the retire unit remain"
lubina_rob,place_rtl_rework_4,,place,-227.3,-3945.3,-76.1,,,83542,117806.7,,lubina_rob/place_rtl_rework.rst,"fourth rework (grant logic on its own copy of the readies, read_ok without read_seen); floorplan of place_band_38, no setup repair in the placement stage; the offered read's bucket select in the hazard filter (view_bucket to read_ok) now worst"
lubina_rob,route_cts_rework,,route,,,,,406 (at 10% of the first pass),,,,lubina_rob/global_route.rst,stopped after about 30 min on a shared machine; no routed database
lubina_rob,place_rework_make,,place,-124.5,-2374.6,11.5,,,80316,117136.3,,lubina_rob/place_rtl_rework.rst,RTL of 970a3a7 through make with the routed partition views; the setup repair ended at -42.8 ps and legalization left -124.5 ps on the link register file read into list_head_done
lubina_rob,cts_rtl4,,cts,-228.7,-4506.8,-6.5,,,90395,,,lubina_rob/clock_tree_rework.rst,"place_rework_make through the reworked tree; the balance passes moved every sink from 477.0-600.8 to 511.6-618.3 ps (each pass later at the top end); 6,524 hold buffers"
lubina_rob,global_route_rtl4,,global_route,-350.6,-152746.7,-153.2,0,,91416,118496.7,,lubina_rob/global_route.rst,"cts_rtl4 through global routing with the clock nets found (2,702); core_clk 523.0 to 815.8 ps at SS on the routes parasitics, against 511.6 to 618.3 on the trees estimate"
lubina_rob,route_rtl4,,route,,,,,"35,828 (router, end of its first pass)",,,,,"global_route_rtl4 through detailed routing at 8 threads: pin access 6.5 min, first pass 1:38:48 with a peak of 30.4 GB, 35,828 violations left; the run ended in its second pass when its machine was shut down, so there is no routed database"
lubina_rob,place_rtl5,,place,-172.1,-12922.7,11.6,,,80923,,,,"RTL of 5f8dca7 through make with the routed partition views of route_second; repair_design added 9,351 buffers, repair_timing took -282.7 to -25.6 ps, and legalization lost 146.5 ps on the fabric done tag into a retire window's list_head_done across half the die"
lubina_rob,cts_rtl5,,cts,-233.7,-3456.2,-25.0,,,90629,,,,"place_rtl5 through the clock tree; every core_clk sink 540.5 to 633.0 ps at SS on the tree's estimate (the partitions' pins about 436 ps, plus 135 to 196 ps inside the routed partition), so insertion is over 600 ps; the shift-mode hold stage was stopped for memory"
lubina_rob,place_rtl6,,place,,,,,,,,,lubina_rob/first_pass.rst,"RTL of 1bc1289 through make with the views of route_second: repair_design added 10,357 buffers and repair_timing began at -909.9 ps on the read retirement's select_row register; the run ended with its machine before the repair finished"
lubina_rob,place_tree_views_1,,place,-72.4,-898.8,6.4,,,81994,118429.9,,lubina_rob/first_pass.rst,RTL of 1bc1289 through make with the partition's views from its shift-mode database (route_third's chain); core_clk -11.3 ps after the two setup repairs (the read retirement's select began at -909.9 ps); every endpoint past -62 ps was a receive chain's scan_out in func against the 625 ps then in the SDC
lubina_rob,place_tree_views_2,,place,-24.6,-164.9,6.4,,,82007,118431.4,,lubina_rob/first_pass.rst,"place_tree_views_1 with each receive chain's scan_out at half its clock's period (61c5307); worst path the tracker's read_done into the read retirement's select_row, the receive chains' scan_out pass with 10.0 ps or more"
lubina_rob,cts_tree_views,,cts,-158.8,-2084.7,-27.6,,,93502,119918.8,,lubina_rob/first_pass.rst,"place_tree_views_2 through the clock tree: every core_clk sink 580.0 to 671.8 ps at SS on the stage's M5 estimate (partition pins 468.2 to 471.7 ps behind four balance buffers at the trunk's root; latest sinks the result store's gated registers); core_clk setup -16.8 ps, the rest the receive chains' scan_out in func; 7,270 hold buffers"
lubina_rob,global_route_tree_views,,global_route,-293.3,-114363.9,-104.0,0,,94690,120005.4,,lubina_rob/first_pass.rst,"cts_tree_views and 1,188 shift-mode hold buffers through global routing, 2,508,158 um; core_clk 538.4 to 799.6 ps over the top's registers on the routes' parasitics; no repair at this stage"
lubina_rob,place_second_pass,,place,-5.4,-30.1,1.4,,,81288,118165.8,,lubina_rob/second_pass.rst,"RTL of 96cf565 (no register holds a constant, one core reset second stage) through make with a tie cell for each load (250 low, 220 high) and the routed partition views of route_third; repair_design added 9,194 buffers, two setup repairs"
lubina_rob,cts_second_pass,,cts,-108.4,-2014.7,-17.0,,,92080,119532.1,,,"place_second_pass through the clock tree: every core_clk sink 547.0 to 639.7 ps at SS on the stage's M5 estimate after four balance passes (326 delay buffers), partition pins 426.2 to 430.4 ps; core_clk -70.3 ps (the arbiter's view_bucket into ing_ready), the rest the receive chains' scan_out in func"
lubina_rob,global_route_balance_second_pass,,global_route,,,,,,,,,,"cts_second_pass with the tree stage's 327 delay buffers taken out and core_clk balanced again on global-route parasitics, the whole design routed again for each update: every sink 363.1 to 814.7 ps before, then 548.6-757.9, 616.9-775.8, 619.2-843.7 and 712.2-903.5 ps after passes of 319, 160, 62 and 63 delay buffers. Each new global route moved the latest sinks by up to 60 to 90 ps without any delay on them, so the balance chased the routes' noise and did not converge; stopped in its hold repair and taken out of the flow (the first try of it, inside an incremental routing session, had stopped on EST-0104)"
lubina_rob,place_rebuild,,place,-5.4,-30.1,1.4,,,81276,118167.3,,lubina_rob/second_pass.rst,"the RTL of the freeze rebuilt from synthesis on a new machine through make, with the partition's shift-mode views (lubina_rob-partition-views) as in the first pass; the figures of place_second_pass"
lubina_rob,cts_rebuild,,cts,-146.0,-2470.3,-19.3,,,92308,119558.1,,lubina_rob/second_pass.rst,place_rebuild through the clock tree: every core_clk sink 573.2 to 675.7 ps at SS on the stage's M5 estimate after four balance passes (321 delay buffers); partition pins 449.0 to 453.5 ps at SS and 317.7 to 320.1 ps at FF
lubina_rob,global_route_rebuild,,global_route,-276.1,-114914.7,-113.1,0,,93591,119651.7,,lubina_rob/second_pass.rst,"cts_rebuild and the shift-mode hold repair through global routing, 2,264,028 um; on the routes' parasitics the partition pins read 544.1 to 613.1 ps at SS and 401.6 to 471.3 ps at FF, 95 to 164 ps later than the tree's estimate at SS and 84 to 153 ps at FF: the trunk's routes carry 1.48 times the estimated wire and its hops are led by their wires, so the trunk is about as slow at FF as at SS; worst hold p3_tx_ready into u_port3 (+6.0 ps of setup on the same path)"
lubina_rob,global_route_clock_upper_probe,,global_route,,,,overflow left after 15 extra iterations,,,,,lubina_rob/second_pass.rst,global_route_rebuild's input with every clock net on M6 and M7: the leaf nets' via stacks do not fit; stopped after 20 minutes
lubina_rob,global_route_trunk_35_probe,,global_route,-290.7,,-137.4,0,,,,,lubina_rob/second_pass.rst,"the tree stage with a trunk repeater every 35 um (54 cells) and global routing straight after it, no shift-mode repair: partition pins 413.8 to 418.8 ps at SS on the estimate, 498.6 to 578.2 ps at SS and 371.7 to 450.3 ps at FF on the routes, 35 to 45 ps earlier than with 70 um hops, the same spread of about 80 ps; not kept"
lubina_rob,global_route_repair_probe,,global_route,-151.8,,-113.1,,,,,,lubina_rob/second_pass.rst,"repair on global_route_rebuild's routes' parasitics outside incremental routing: hold repair 6 minutes, 2,808 buffers, worst unchanged at p3_tx_ready (RSZ-0064); setup repair 2.3 minutes from -276.1 to -151.8 ps"
lubina_rob,route_rebuild,,route,-378.7,-204895.6,-121.8,0,2 (router); LVS passes,93591,119651.7,,lubina_rob/second_pass.rst,"global_route_rebuild through detailed routing at twelve threads to the router's end: 34,079, 3,587, 1,803, 56, 5 then 2 violations in each of the last 41 rounds (M2 spacing against u_port5's abstract); 117.4 minutes, 33.8 GB; timing from the final stage on the extracted parasitics, no repair after routing"
lubina_rob,eco_probe,,eco,-194.4,-2751.0,5.0,,"193,974 (router, 10% of its first round)",,,,lubina_rob/second_pass.rst,"route_rebuild repaired on its extracted parasitics: hold -119.7 to +5.0 ps (595 buffers), setup -376.0 to -194.4 ps with 24 endpoints left (the ports into the partitions; buffer removal crashed the first try and is skipped); the whole design routed globally again, after which the detailed router faced a near-full reroute at 39 GB and was stopped"
lubina_rob,place_trunk,,place,-7.0,-18.7,10.0,,,81977,118366.6,,lubina_rob/trunk_rebuild.rst,"RTL of the freeze with the partition views of route_gates; keep-out rings around every macro, M1-M3 ring at the partitions' edges, scan_mode repaired with its case analysis lifted and the top's own scan inputs buffered (flow of commit abd57d0)"
lubina_rob,cts_trunk_ndr,,cts,-144.8,-2149.4,-16.1,,,92552,119719.9,,lubina_rob/trunk_rebuild.rst,trunk nets on a double-spacing rule; partition pins 423.2 to 425.7 ps and every sink 512.8 to 605.8 ps at SS on the tree stage's estimate
lubina_rob,global_route_trunk,,global_route,,,,0,,94000,,,lubina_rob/trunk_rebuild.rst,"trunk routed alone on M6-M7 and read back: partition pins 381.6 to 382.7 ps at SS and 263.6 to 264.9 ps at FF in the stage; on the saved guides in a session of its own pins 391.3 to 392.4 ps and the top's registers 502.8 to 727.4 ps at SS, unbalanced (the balance took the wrong root); the stage's own timing after reading the trunk's routes back is not counted; 2,346,634 um"
lubina_rob,place_session_bits,40e735f,place,-10.0,-141.5,6.5,,,81455,118248.5,49.2,lubina_rob/local_roots.rst,"partition views of route_groups rebuilt on an empty build folder; tx_data[209:208] of each partition timed (link session bits), the rest of the control field still held at 0"
lubina_rob,cts_local_roots,40e735f,cts,-110.6,-1501.4,-28.6,,,86889,119133.6,49.6,lubina_rob/local_roots.rst,"trunk first with a local root beside each partition tap for the top's sinks; core gates split to 20 registers within 30 um (971 gates); every sink 583.8 to 676.3 ps at SS on the stage's estimate"
lubina_rob,global_route_local_roots,40e735f,global_route,-225.1,-16703.5,-24.9,0,,88327,119238.4,49.6,lubina_rob/local_roots.rst,"every net's routes read back with the trunk's; tree stage's delay buffers taken out and the leaves balanced on the routes: every sink 541.7 to 635.2 ps at SS, partition pins 423.5 to 452.0 ps; 2,291,209 um"
lubina_rob,route_local_roots,40e735f,route,,,,,0,,,,lubina_rob/local_roots.rst,"global_route_local_roots routed in detail: 0 violations after 8 rounds (12 threads, 69 min, 32 GB); 2,075,509 um, 1,118,159 vias"
lubina_rob,global_route_clusters_probe,40e735f,global_route,-145.3,-17012.6,-32.7,,,,,,lubina_rob/local_roots.rst,"probe outside the chain: the partition's clustering below the local roots (30 sinks within 15 um, gates as macros of 10); every sink 526.7 to 619.6 ps at SS after the balance"
lubina_rob,eco_local_roots,40e735f,eco,,,,,0,,,,lubina_rob/local_roots.rst,"repair on the extracted routes (1,007 slew buffers, 176 hold buffers, 125 resized), every signal wire routed again from the guides: 0 violations (75 min, 39 GB peak)"
lubina_rob,final_local_roots,40e735f,final,-146.0,-6271.1,-26.1,,0,89511,119339.3,49.7,lubina_rob/local_roots.rst,"extracted; core_clk registers up to 614.2 ps at SS (456.6 at FF); 176 pins over the slew limit at SS; GDS written; no sign-off run yet"
lubina_rob,cts_clusters,40e735f,cts,-110.6,-4281.6,-27.5,,,86661,119210.3,49.6,lubina_rob/eco_parasitics.rst,"rebuilt from synthesis with the flow of 950e01e: the partition's clustering below the local roots (30 sinks within 15 um, gates as macros of 10); every sink 564.3 to 657.6 ps at SS on the stage's estimate"
lubina_rob,global_route_clusters,40e735f,global_route,-145.3,-17012.6,-32.7,0,,88134,119317.7,49.7,lubina_rob/eco_parasitics.rst,"equal to the probe global_route_clusters_probe: every sink 526.7 to 619.6 ps at SS after the balance, partition pins 403.2 to 429.6 ps at SS (26.4 apart) and 282.3 to 301.7 ps at FF (19.4 apart); 2,276,406 um"
lubina_rob,route_clusters,40e735f,route,,,,,0,,,,lubina_rob/eco_parasitics.rst,"0 violations after 5 rounds (12 threads, 69 min, 32.1 GB); 2,068,814 um, 1,105,854 vias"
lubina_rob,eco_clusters,40e735f,eco,,,,,0,,,,lubina_rob/eco_parasitics.rst,"nets named as instances renamed before the extraction: repair from setup -241.6 ps (TNS -36,454.6 ps) and hold -38.2 ps on the extracted routes (972 slew buffers, 582 and 55 hold buffers, 210 resized; the repair's own estimate setup -84.2 ps at 16 scan_out endpoints, hold +5.0 ps), every wire routed again from the guides: 0 violations after 4 rounds (75 min, 39.9 GB); 2,079,934 um, 1,138,925 vias"
lubina_rob,final_clusters,40e735f,final,-122.6,-3552.7,-17.6,,0; sign-off DRC passes,89743,119464.4,49.7,lubina_rob/signoff_clusters.rst,"whole sign-off run: SIGNOFF FAIL, routing, DRC, LVS and levels pass, IR drop VSS 2.02%; extracted; flat core_clk 607.0 ps and 99.4 ps of skew at SS, 451.9 and 114.3 ps at FF; 118 pins over the slew limit at SS; GDS written"
lubina_rob,place_third_pass,40e735f,place,-72.5,-556.0,2.4,,,82606,118531.0,49.3,lubina_rob/third_pass.rst,"rebuilt from synthesis on an empty build folder with the partition views of route_chain_ends and the flow of commit 78cda76 (power grid across the keep-out edges, chain ends at the scan pins, partition pins aligned at global routing); worst path u_issue.append_valid_reg into u_retire.streams[2].u_window.bucket[16]_reg across the die, ideal clocks"
lubina_rob,cts_third_pass,40e735f,cts,-159.8,-4335.7,-23.7,,,89643,119788.9,49.9,lubina_rob/third_pass.rst,"place_third_pass through the clock tree: every core_clk sink 597.1 to 689.4 ps at SS on the stage's estimate, partition pins 466.9 to 517.2 ps; scan_out[2] +5.1 ps"
lubina_rob,global_route_aligned,40e735f,global_route,-375.2,-123616.0,-33.5,0,,91191,119901.8,49.9,lubina_rob/third_pass.rst,"cts_third_pass with the partition pins aligned after the balance (flow of commit 78cda76): pins 572.9 to 590.2 ps at SS, every pin 60 ps later over four passes, partition registers up to 757.3 ps against the top's latest sink at 704.6 ps; 2,470,283 um; the detailed route stopped at its start and the alignment reverted"
lubina_rob,global_route_no_trunk_delay,40e735f,global_route,-374.3,-142402.9,-53.1,0,,,,,lubina_rob/third_pass.rst,"cts_third_pass with no balance delay on any trunk net (flow of commit 563cf23): the window's end held at 668.8 ps but the top's registers read 358.5 to 668.8 ps at SS (310.3 ps of skew); superseded"
lubina_rob,global_route_third_pass,40e735f,global_route,-374.2,-141691.5,-31.9,0,,91191,119901.8,49.9,lubina_rob/third_pass.rst,"cts_third_pass with no balance delay on a shared trunk net (flow of commit ba55e16): every sink 577.0 to 668.8 ps at SS, partition pins 459.8 to 480.5 ps (20.7 apart) at SS and 316.2 to 337.0 ps at FF; worst path u_arbiter.pairs[1].last_reg into u_fabric.ring[1036]_reg through BUFx2 cells at fanout 10, no repair at this stage; 2,470,283 um"
lubina_rob,cts_scan_tap_probe,1070084,cts,,,,,,,,,lubina_rob/scan_tap.rst,"the top of 1070084 with each partition's scan_clk pin on the muxed core clock, through the tree stage on views with the partition's 50 ps shift window: the balance diverged (every sink 717.4 to 888.7 ps at SS after four passes) on a delay chain that took a register's escaped name; with that fixed, the same placement balanced to 582.6 to 672.5 ps in two passes; scan_clk pins 28.6 to 31.9 ps after their core_clk pins at SS and FF; stage figures not kept"
rob_port,route_port_faults_1,7d8f8b2,final,+9.6,0,+5.1,,0,41590,7404.7,65.2,rob_port/route_port_faults.rst,"ingress queue offering its next transaction after a last beat; shift window of 0 to 50 ps as a source latency on the scan_clk port, which sign-off refuses (review K1); 0 router violations; core_clk 175.5 to 201.7 ps at SS (skew 26.2), read Gray pointers 266.9 to 291.7 ps with at most 20.2 ps of spread; superseded by route_port_faults"
lubina_rob,place_port_faults_1,7d8f8b2,place,-6.5,-58.3,+12.7,,,81520,,,lubina_rob/scan_tap.rst,"RTL with the four faults at the ports fixed and the partitions' scan_clk pins on the muxed core clock, on the tree views of route_port_faults_1"
lubina_rob,cts_port_faults_1,7d8f8b2,cts,-30.8,-260.1,-7.9,,,86735,,,lubina_rob/scan_tap.rst,"every core_clk sink 567.3 to 659.3 ps at SS after three balance passes; partition pins 426.2 to 467.3 ps at SS; scan_clk pins 29.5 to 32.2 ps after their core_clk pins at SS and FF"
lubina_rob,global_route_port_faults_1,7d8f8b2,global_route,-215.0,-31297.0,-35.9,0,,88358,119263.8,49.6,lubina_rob/scan_tap.rst,"every sink 565.9 to 658.5 ps at SS, partition pins 424.9 to 437.5 ps at SS (12.6 apart) and 300.7 to 313.3 ps at FF; scan_clk pins 12.4 to 16.2 ps after their core_clk pins; worst path u_arbiter.pairs[0].last_reg into u_fabric.ring[150]_reg through BUFx2 synthesis buffers, launched at 599.3 ps and captured at 490.7 ps; 2,279,799 um; detailed routing stopped at its start (flow and constraints changed after the review)"
rob_port,route_port_faults,7d8f8b2,final,+7.6,0,+7.3,,0,41897,7427.1,65.4,rob_port/route_port_faults.rst,"shift constraints of a8480eb (one clock on each clock pin, window on scan_clk_rx): 1,468 shift hold buffers, worst receive data pin +128.5 ps at SS; 0 router violations after 7 rounds (43 min); core_clk 174.7 to 201.8 ps at SS (skew 27.1), read Gray pointers 269.6 to 289.4 ps (spread at most 17.0)"
rob_port,route_scan_clock,7d8f8b2,final,+8.1,0,+7.7,,0,41467,7394.3,65.1,rob_port/route_scan_clock.rst,"func constraints with core_clk on both clock pins (c00c225); 0 router violations after 7 rounds (2,186 s, 16.2 GB); core_clk 175.8 to 201.0 ps at SS (skew 25.1), receive trees 172.2 and 184.1 ps with 64.0 and 66.6 ps of skew; SIGNOFF PASS with 27 checks (setup +8.6 ps, hold +7.0 ps, 6.588 mW, IR 0.330%)"
lubina_rob,place_port_faults,7d8f8b2,place,-6.5,-58.3,+12.7,,,81520,,,lubina_rob/scan_tap.rst,"tree views of route_port_faults; the same as place_port_faults_1"
lubina_rob,cts_port_faults,7d8f8b2,cts,-32.3,-367.5,+0.6,,,86738,,,lubina_rob/scan_tap.rst,"flow of a8480eb; every core_clk sink 567.0 to 659.3 ps at SS after three balance passes"
lubina_rob,global_route_port_faults,7d8f8b2,global_route,-184.7,-27093.1,-28.4,0,,88349,119264.1,49.6,lubina_rob/scan_tap.rst,"every sink 564.1 to 655.8 ps at SS; partition pins 422.9 to 436.3 ps at SS (13.4 apart) and 300.6 to 310.6 ps at FF (10.0 apart); scan_clk pins 12.8 to 16.2 ps after their core_clk pins at SS and FF; 2,273,320 um; not yet routed in detail"
lubina_rob,route_port_faults,7d8f8b2,route,-276.8,-79050.8,-23.9,,0,88349,119264.1,49.6,lubina_rob/scan_tap.rst,"extracted routes before the ECO's repair; 0 router violations after 8 rounds (75 min, 33.9 GB at 12 threads), 2,058,249 um; worst path u_arbiter.stage_valid[0]_reg into u_fabric.ring[150]_reg, launched at 622.6 ps and captured at 483.9 ps"
lubina_rob,eco_first_port_faults,7d8f8b2,eco,-290.1,-14069.9,-16.3,,0,89700,119384.3,49.7,lubina_rob/scan_tap.rst,"first ECO round, read on its extraction at the start of the second: 987 slew buffers, 364 hold buffers, 200 resized; its estimate -61.1 ps; 92,451 nets routed again from their guides, 0 violations (91 min, 40.0 GB); worst path u_free.slot_valid[5]_reg into u_arbiter.ing_ready[6]_reg through two BUFx2 repeaters of the round on about 130 ps of wire each"
lubina_rob,final_port_faults,7d8f8b2,final,-150.1,-927.3,+1.2,,1,89892,119402.6,49.7,lubina_rob/scan_tap.rst,"second ECO round: 18 clock buffers, 106 slew buffers, 67 hold buffers, 115 resized; one M2 spacing marker left at u_store.slices[2].u_bank_high (net20083 of repeater wire20086) after three routing runs (8,607 s); worst path u_free.slot_valid[5]_reg into u_arbiter.ing_ready[6]_reg, launched at 605.9 ps and captured at 471.0 ps; 74 pins over the slew limit at SS in the stage report"
lubina_rob,place_scan_clock,7d8f8b2,place,-6.5,-58.3,+12.7,,,81540,,,lubina_rob/scan_clock.rst,"on the final views of route_scan_clock, chain outputs buffered at their pins (3a253ae)"
lubina_rob,cts_scan_clock,7d8f8b2,cts,-18.9,-69.5,-70.7,,,86519,,,lubina_rob/scan_clock.rst,"every core_clk sink 544.2 to 642.1 ps at SS after four balance passes; hold before the shift hold stage and the later repairs; later stages not yet run"
lubina_rob,global_route_scan_clock,7d8f8b2,global_route,-250.2,-18910.9,-37.3,0,,88095,,,lubina_rob/scan_clock.rst,"every core_clk sink 561.8 to 653.0 ps at SS after three balance passes; partition pins 435.8 to 446.5 ps at SS (10.7 apart), scan_clk pins 24.6 to 31.7 ps after their core_clk pins; worst path u_arbiter.stage_valid[0]_reg into u_fabric.ring[90]_reg; 2,280,003 um; not yet routed in detail"
lubina_rob,route_scan_clock,7d8f8b2,route,-371.7,-57515.5,-30.8,,0,88095,119234.0,49.6,lubina_rob/scan_clock.rst,"extracted routes before the ECO's repair; 0 router violations after 7 rounds (73 min, 32.6 GB at 12 threads), 2,056,261 um; worst path u_arbiter.stage_valid[0]_reg into u_fabric.ring[90]_reg through seven BUFx4f repeaters, launched at 606.5 ps and captured at 470.6 ps"
lubina_rob,eco_first_scan_clock,7d8f8b2,eco,-218.3,-18285.3,-16.5,,0,89534,119368.0,49.7,lubina_rob/scan_clock.rst,"first ECO round, read on its extraction at the start of the second: 989 slew buffers, 447 hold buffers, 493 and 347 resized; its estimate -64.1 ps; 92,088 nets routed again from their guides, 0 violations (85 min, 39.6 GB)"
lubina_rob,eco_scan_clock,7d8f8b2,eco,,,,,0,,,,lubina_rob/scan_clock.rst,"second ECO round at commit 541d78d: 17 clock buffers, 192 slew buffers, 1,307 hold buffers (stopped at -8.4 ps on u_port2/tx_ready), setup -13.6 ps on its estimate; 2,001 cells changed and all 96,382 nets routed again from their guides, 0 violations after 8 rounds (5,012 s, 38.7 GB at 12 threads); extracted figures in the final stage's row"
lubina_rob,final_scan_clock,7d8f8b2,final,-243.2,-21373.9,-44.7,,0; sign-off routing and DRC pass,91493,119578.2,49.8,lubina_rob/scan_clock.rst,"whole sign-off run at commit 541d78d on the views without copied arcs: SIGNOFF FAIL on two stale pending rows only (clocks, levels), slack and electrical open; setup -243.2 ps, hold -44.4 ps at FF in func and -52.6 ps in shift, 123 slew pins at SS; IR VDD 1.09%; flat core_clk 755.0 ps and 218.7 ps of skew at SS, the partitions' clock pins 85 to 128 ps later than after the first round from the second round's clock buffers; GDS written"
lubina_rob,place_view_fix,7d8f8b2,placement,-6.5,-58.3,+12.7,,,81540,118191.4,49.2,lubina_rob/scan_clock.rst,"build/lubina_rob_v4 on the partition's views with each clock on its first port only; the same figures as place_scan_clock"
lubina_rob,cts_view_fix,7d8f8b2,cts,-18.9,-69.5,-14.7,,,86497,119116.5,49.6,lubina_rob/scan_clock.rst,"hold before the shift hold stage and the later repairs (cts_scan_clock: -70.7 ps)"
lubina_rob,global_route_view_fix,7d8f8b2,global_route,-217.7,-12932.1,-41.3,0,,87983,119225.2,49.6,lubina_rob/scan_clock.rst,"2,275,882 um; partition pins 434.5 to 446.5 ps at SS; worst path u_arbiter.stage_valid[0]_reg into u_fabric.ring[90]_reg, launched at 607.6 ps and captured at 488.8 ps; not yet routed in detail"
