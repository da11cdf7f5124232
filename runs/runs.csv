run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,utilization_pct,area_um2,note
llr_part.cts_leaf,83e69c2,llr_part,cts,-7.2,-7.2,8.2,,,47.6,4583.1,SRAM clocks on leaf buffers; 6619 hold buffers (run before that commit's branch)
llr_part.cts_branch,83e69c2,llr_part,global_route,-10.8,-10.8,8.4,0,,46.4,4470.5,SRAM clock branch; 4473 hold buffers at cts; WNS at SS and hold at FF on global-route parasitics
llr_part.route_offtrack,83e69c2,llr_part,route (failed),,,,0,,,,DRT-0255 at SRAM pins off the M4 track grid; stopped after 9 min in the first pass
peniche_llr.place.1,4fd0cf3,peniche_llr,place,-158.8,-10769.0,-12.9,-,-,,2169.0,kit average wire RC; RS head stage placed 150 um from its ports (working tree)
peniche_llr.place.2,4fd0cf3,peniche_llr,place,-131.7,-512.7,-11.9,-,-,,-,M4/M5 wire estimate; RS port registers held at the south-east corner (working tree)
peniche_llr.place.3,4fd0cf3,peniche_llr,place,-98.6,-252.0,-11.9,-,-,,2132.7,and repair_timing in the place stage (working tree)
peniche_llr.place.4,4fd0cf3,peniche_llr,place,-100.8,-1687.9,-12.2,-,-,,-,credit counter back north; head stage round trip fails (working tree)
peniche_llr.place.5,1ea1e51,peniche_llr,place,-77.3,-192.9,-11.9,-,-,,2130.3,input stage in the east channel; only the partitions' far ready outputs fail
peniche_llr.place.6,079c95a,peniche_llr,place,-60.3,-153.2,-11.7,-,-,5.2,2110.0,same flow with llr_part rebuilt at 079c95a; partitions' far ready outputs fail
llr_part.synth.64,5fa1996,llr_part,synth,,,,,,,4222,"31,859 cells at 64 counting lanes"
llr_part.synth.16,f7e928f,llr_part,synth,,,,,,,3514,"26,921 cells at 16 counting lanes, nearest the 24,000 estimate"
llr_part.place.tall,db2ea3f,llr_part,place,23.1,0.0,-13.5,,,40.9,3883,"105.7 x 156.1 um core, macros on the M4 track grid, accumulator clear registered; ideal clocks"
peniche_llr.place.7,db2ea3f,peniche_llr,place,-29.8,-53.8,-16.6,,,5.2,1624,2.01 : 1 outline; fb0_ready and seq3_ready fail
llr_part.global_route.tall,f16cb15,llr_part,global_route,10.1,0.0,5.3,0,,46.3,4407,SS setup and FF hold on global-route parasitics after the SRAM clock branch and repair
llr_part.route.tall,f16cb15,llr_part,route,,,,0,0,46.3,4485,"detailed route clean in 7 iterations; 240,415 um of wire; timing after route not measured yet"
llr_part.final.fill_only,f626e77,llr_part,final,-19.6,-244.0,3.1,0,0,46.3,4483.7,"change orders dropped after DRT-1231 in their incremental route; sign-off fails slack, scan_en slew, scan_out port buffers"
llr_part.final,e61d717,llr_part,final,24.7,0.0,6.6,0,0,46.8,4532.9,"fixes ahead of global route, 40 ps route margin; sign-off fails only electrical (2 pins 330.6 ps slew against 320 at SS)"
peniche_llr.global_route,5d6cd19,peniche_llr,global_route,-359.5,-74905.9,-234.7,0,,7.9,2842,"on llr_part of e61d717; electrical repair only; clock gates balanced to the partitions' insertion delay"
peniche_llr.final,5d6cd19,peniche_llr,final,-235.0,-27716.8,-164.7,0,0,7.9,2841.9,"GDS with the partition stream placed four times; 261 setup and 886 hold endpoints miss on the clock tree"
peniche_llr.final.2,3446743,peniche_llr,final,-207.8,-17301.8,-149.7,0,0,7.9,2595.4,"SRAM leaves from their own tree, scan_en repaired; sign-off: equiv, rtl, power pass; IR 4.13% at the bumps"
llr_part.final.3,19bf29e,llr_part,final,19.8,0.0,5.2,0,0,46.7,4520.0,"hop buffers and 10% slew margin at global route; finishing Vt swaps on 46 clock buffers of late registers and 2 setup paths (flow before swaps: -5.2 ps at SS); views with the shift arcs and the mean register arrival"
peniche_llr.global_route.3,cc3854a,peniche_llr,global_route,-65.9,-2363.7,4.6,0,,7.8,2788.7,"regions, gates on the port net, balanced groups, partition H trunk; M2/M3 kept back from the global router; setup and hold repair"
peniche_llr.final.3,cc3854a,peniche_llr,final,-25.3,-73.3,-23.1,0,12,7.8,2788.7,"Vt-swap change orders (44 cells); sign-off -4.7 ps setup, -23.1 ps hold at FF, port skew 36 ps at most, IR 1.21% VDD and 1.96% VSS; 12 Rect Only markers on the trunk's double-width rule"
peniche_llr.global_route.4,1a45c36,peniche_llr,global_route,-46.2,-1829.6,7.6,0,,7.6,2725.5,"full M8/M9 strap groups, rows cut under the macro blockages, spacing-only trunk rule, leaf buffers moved to their registers, credit count held in the east channel, scan_out port buffers"
peniche_llr.final.4,1a45c36,peniche_llr,final,-3.1,-13.8,10.8,0,0,7.8,2793.1,"Vt swaps, electrical repair and hold buffers on the extracted routed database with an incremental route; sign-off PASS: setup +2.9 ps, hold +5.7 ps, port skew 20.3 ps, clock slew 31.7 ps, IR 0.86% VDD and 1.09% VSS"
llr_part_final.global_route.edge,4e2906f,llr_part,global_route,12.3,0.0,9.1,0,,,,"final partition from its clock tree with the margins outside the base's abstract closed (eco/final/edge_keepout.tcl)"
llr_part_final.final.edge,4e2906f,llr_part,final,17.4,0.0,2.5,0,0,54.98,5320.5,"abstract box 0.853 to 106.812 um; sign-off PASS (28 checks) in the copy of c5b2f34 and of bca801e: setup +17.6 ps, hold +2.4 ps"
peniche_llr_final.global_route,9a13505,peniche_llr,global_route,-877.3,-54616.4,-12.8,0,,,,"on the final partition of 21c2e99, whose abstract reached 107.303 um: the east strip's RS nets detoured up to 700 um; stopped in detailed routing"
peniche_llr_final.global_route.2,c5b2f34,peniche_llr,global_route,-83.4,-10966.8,4.2,0,,,,"on the final partition with closed margins; head-stage loop registers 30 um further west than the base's"
peniche_llr_final.final.2,c5b2f34,peniche_llr,final,-22.0,-370.7,6.3,0,0,,,"base's finishing stage (357 Vt swaps); sign-off FAIL in the copy of bca801e: setup -17.3 ps, two scan-out port buffers over 320 ps of slew"
peniche_llr_final.eco_hops_100,df3c2ab,peniche_llr,final,-72.6,-217.0,7.9,,0,,,"port-path repeaters on hops over 100 um (32), on the final top of bca801e in a scratch copy; a repeater legalized 52 um off u_part3; not kept (runs/peniche_llr/budgets.rst)"
peniche_llr_final.eco_hops_150,df3c2ab,peniche_llr,final,-18.2,-188.7,8.1,,0,,,"port-path repeaters on hops over 150 um (11), same database; fb0_valid met, seq3_valid -18.2 ps left to the partition budgets"
llr_part.budgets_all,f1c9e99,llr_part,global_route,-37.2,-67.5,-0.2,0,,,,"trial before that commit with 555 ps on llr_ready too: its clock-gate enable missed; stopped in detailed routing"
llr_part.budgets,f1c9e99,llr_part,final,16.4,0.0,5.0,0,0,46.90,4538.4,"partition budgets 555/680 ps (sequencer, feedback), 505/550 ps (LLR); make signoff: SIGNOFF PASS, setup +9.9 ps, hold +5.0 ps"
peniche_llr.budgets,f1c9e99,peniche_llr,final,5.6,0.0,14.8,0,0,,,"global route -28.6 ps; 9 Vt swaps; 9 port-path repeaters; make signoff: SIGNOFF PASS, setup +11.0 ps, hold +7.6 ps; flat func met, shift hold -17.2 ps"
llr_part_final.budgets,f1c9e99,llr_part,final,8.2,0.0,4.9,0,0,54.42,5266.2,"global route -12.3 ps (llr_ready); make signoff: SIGNOFF PASS, setup +13.3 ps, hold +4.9 ps"
peniche_llr_final.budgets,f1c9e99,peniche_llr,final,2.2,0.0,16.1,0,0,,,"global route -31.7 ps; make signoff: SIGNOFF FAIL, hold -2.3 ps at FF (rb_ready), clock slew 96.5 ps on one RS leaf net; flat setup -28.3 ps"
peniche_llr.flat_reference,0958389,peniche_llr,final,8.7,0.0,9.3,0,0,,,"wide clock leaves split (3); global route -41.2 ps; SDC read again on routed parasitics; 7 Vt swaps, 10 port-path repeaters, 175 hold buffers at a 10 ps margin; hold 9.3 ps after the first round, no second; make signoff: SIGNOFF PASS, setup +7.3 ps, hold +7.2 ps, clock slew 28.3 ps; flat setup -5.2 ps (rb_ready)"
peniche_llr_final.flat_reference,0958389,peniche_llr,final,4.4,0.0,9.3,0,0,,,"wide clock leaves split (4); global route -34.3 ps; SDC read again on routed parasitics and after the late-clock swaps; 70 Vt swaps, 9 port-path repeaters, hold margin 10 ps, second round on 7 nets with Vt swaps; make signoff: SIGNOFF PASS, setup +4.4 ps, hold +5.0 ps, clock slew 50.8 ps; flat setup -6.8 ps (seq3_data into u_part3)"
llr_part.flat_models,789ffeb,llr_part,final,5.3,0.0,3.1,0,0,46.73,4522.5,"closed with the boundary slew (60/120/240 ps), views derated and with the clock pin slew; global route -5.9 ps; make signoff: SIGNOFF PASS, setup +8.7 ps, hold +3.1 ps, 58.6 mW"
peniche_llr.flat_models,789ffeb,peniche_llr,final,7.5,0.0,9.5,0,0,,,"M6 trunk by the global route stage (pins 7.2 ps apart at SS, 4.9 at FF routed); global route -108.8 ps after the trunk's routes (estimate); clock balance 18.1 to 5.4 ps off the flat mean at SS, 13.6 to 9.9 at FF by 2 SLVT swaps; no 25 ps allowance; make signoff: SIGNOFF FAIL, clocks (71.8 ps at TT on one register) and electrical (321.1 ps at one ICG SE), setup +1.0 ps, hold +5.4 ps; flat setup +14.7 ps at SS, hold -5.4 ps at FF (rs_data)"
peniche_llr.flat_balance,9116912,peniche_llr,final,5.1,0.0,8.5,0,0,,,"register off a branch clock net (fifo[95]); global route -92.2 ps; clock balance 12.3 to 7.0 ps off the flat mean (cts_delay_clk_0 to SLVT); input hold offset 7.4 ps; 6 Vt swaps, 13 port-path repeaters, 164 hold buffers; second round: nothing to change; make signoff: SIGNOFF PASS (--release PASS), setup +2.4 ps, hold +8.5 ps, clock slew 28.9 ps; flat setup +13.8 ps at SS, hold +3.2 ps at FF: PASS"
peniche_llr_final.flat_balance,9116912,peniche_llr,final,-9.8,-15.4,9.2,0,0,,,"global route -121.8 ps; clock balance 16.6 to 7.7 ps off (cts_delay_clk_0 BUFx4 to BUFx6f SLVT, clk_channel_root BUFx12 to BUFx6f SLVT); one early port-register leaf to BUFx4; input hold offset 13.5 ps; 9+33 Vt swaps, 28 port-path repeaters, 46 hold buffers; make signoff: SIGNOFF FAIL on slack (-13.0 ps fb0_ok into u_part0, -8.8 ps rb_ready into the rebuild FIFO); flat setup -14.2 ps at SS (fb0_ok), hold +3.7 ps at FF"
peniche_llr_final.path_round_trial,5ab1520,peniche_llr,final,7.7,0.0,9.2,,0,,,"path round alone on the routed final top of 9116912 (fill removed): 12 nets to M6/M7, net10966 split; setup -9.8 to +7.7 ps at SS (rb_ready), fb0 paths +14.2 ps; flow report, no sign-off"
peniche_llr_final.path_round,5ab1520,peniche_llr,eco_round2,-790.2,-52266.6,9.4,,,,,"make signoff of 5ab1520: tree stage legalisation mirrored 9637 cells (9638 at 9116912); global route -143.5 ps; first-round hold buffer hold12815 (BUFx2) drives 101.6 fF on rs_last's path, -960 ps; stage stopped in the path round (remove_buffers refused 15 hold buffers, RSZ-0097)"
peniche_llr_final.detour_trial,3ad23d1,peniche_llr,final,-8.4,-16.6,2.5,,0,,,"finishing stage of 3ad23d1 on the final top's route.odb of 5ab1520's run: first round -960 ps as in that run; second round marked net12806 and net13262 as detoured (net13262 kept its detour); path round 22 nets to M6/M7, 12 of 15 hold buffers removed, ten two-load nets to M6/M7; setup -8.4 ps at SS (seq3_data[7] into u_part3), hold +2.5 ps at FF; flow report, no sign-off"
peniche_llr_final.release_1_1,3ad23d1,peniche_llr,final,5.2,0.0,9.3,,0,8.1,2884.1,"make signoff of 3ad23d1: tree stage mirrored 9638 cells (as 9116912); first round -9.8 ps; second round -9.8 ps (net5053 marked, route unchanged); path round 12 nets to M6/M7, net10966 split; sign-off setup +3.7 ps, hold +9.3 ps, SIGNOFF PASS; flat setup +1.3 ps SS, hold +3.7 ps FF"
llr_part.repairs_width,5ecf2b1,llr_part,final,-14.0,-14.0,1.9,,0,46.6,4671.3,"repaired RTL, 27,981 cells; core width from the netlist's area, 107.892 um (die 17,412 um2); flow report setup -14.0 ps (fb_valid into the feedback gate), sign-off setup +1.8 ps, hold +1.9 ps; SIGNOFF FAIL on goals (die area) alone; shift timed on every endpoint; run stopped"
llr_part.repairs_frozen,b256f38,llr_part,final,0.7,0.0,-0.6,,0,48.9,4734.3,"frozen core width 105.732 um; global route -8.3 ps; sign-off setup +7.3 ps, hold -0.58 ps at FF (count_store pin-data scan hop), slew 320.8 ps at FF on net1216; SIGNOFF FAIL on slack and electrical, 26 checks pass"
llr_part.repairs_round,c8842cd,llr_part,final,1.1,0.0,3.9,,394,48.9,,"slew and hold round on the routed wires of b256f38's route: net1216's driver to SLVT and split, 3 hold buffers; detailed route of 199 changed nets stopped with DRT-1231 (fifo_bins[756]/SI), its retry ended with 394 spacing violations after 64 iterations; flow report only"
llr_part.repairs_run3,b26e5f9,llr_part,final,8.9,0.0,6.0,,0,49.0,4737.3,"make signoff NUM_THREADS=8 of b26e5f9 from an empty build/: round on the routed wires (net1216's driver to SLVT and split, 1 hold buffer), then every signal net routed again (35,392 nets, 0 violations, 47 min); sign-off setup +6.52 ps (fb_ready), hold +6.0 ps FF, SIGNOFF PASS (--record and --release); own-check utilization 48.95%"
peniche_llr.repairs_run3,b26e5f9,peniche_llr,final,-10.2,-10.2,8.9,,0,7.8,2788.0,"same run: global route -76.9 ps; path round moved 4 nets to M6/M7; sign-off SIGNOFF FAIL on slack alone, setup -11.4 ps at SS (rb_ready to u_rs.rebuild_busy, repeater wire8048 26 um below its load), hold +8.9 ps; flat setup -9.7 ps; reset_x failed (Icarus rejected the AXI slave's next-state assignment without a cast)"
llr_part_final.repairs_run3,b26e5f9,llr_part,final,3.9,0.0,6.3,,0,57.3,5547.6,"same run: input_hold 339 buffers at global route; change orders routed all 41,784 nets again; sign-off SIGNOFF FAIL on slack (-15.5 ps at SS, seq_valid through three hold buffers to u_seq_in.u_beat_gate.u_icg; 17 endpoints) and goals (utilization 57.324% against 57%); the stage's port reference register, taken before parasitics, stood 21.1 ps before the SS mean"
peniche_llr_final.repairs_run3,b26e5f9,peniche_llr,final,-88.6,-8338.0,7.0,,0,8.2,2925.2,"same run: placement -100.0 ps (base -28.0), global route -166.0 ps; u_rs.u_rebuild.capture_index into the rebuild FIFO and rb_data, 329 endpoints, capture clock 78 ps before launch; no sign-off run (the partition failed); flat setup -88.6 ps"
peniche_llr.path_move,d634ff0,peniche_llr,final,10.8,0.0,8.9,,0,7.8,2788.0,"finishing stage again on the route of b26e5f9: path round moved repeater wire8048 26.2 um into its nets' box and swapped u_rs.rebuild_busy to SLVT; sign-off setup +9.6 ps, hold +8.9 ps, SIGNOFF FAIL on levels alone (the partition's report predates the AXI cast, ca69af1); flat setup +11.2 ps SS, hold +6.1 ps FF"
llr_part_final.hold_recovery,9a6170b,llr_part,final,5.7,0.0,4.8,,0,56.4,5460.5,"finishing stage again on the route of b26e5f9: SDC read again on the routed parasitics (reference within 0.2 ps of both means), 1,196 of 6,425 hold buffers removed (87.2 um2), 2 hold buffers added, 39,543 nets routed again (53 min); flow report timed from sign-off's registers"
peniche_llr_final.rebuild_late_trial,417cc79,peniche_llr,global_route,-134.1,-20529.3,-0.7,,,,,"trial: tree and global route stages on the final top's placement of b26e5f9 with the rebuild gated group 50 ps late; capture_index paths -84.1 to -53.4 ps at global route (224 endpoints against 282), worst path now scan_in[0] into u_part0; flow report only"
peniche_llr_final.rebuild_late,417cc79,peniche_llr,final,7.5,0.0,7.6,,0,,,"final top built again on the final partition of 9a6170b with the rebuild gated group 50 ps late: placement -38.5 ps, global route -158.5 ps (port paths into the partitions, rb_ready into the rebuild state), first round -60.6 ps, path round moved wire8140 and wire8068 into their nets' boxes and routed 16 nets on M6/M7; flow report +7.5 ps SS, hold +7.6 ps FF; sign-off at 9b5e580: SIGNOFF FAIL on clocks alone, port-register skew 45.5/48.9/52.1 ps at SS/TT/FF (u_rs.u_rebuild.fifo[226]), setup +7.5 ps, hold +7.6 ps; flat setup +7.5 ps SS, hold +6.1 ps FF"
llr_part.repairs_signoff,417cc79,llr_part,final,8.9,0.0,6.0,,0,49.0,4737.3,"sign-off again on the route of b26e5f9 after the AXI cast (ca69af1): SIGNOFF PASS --record (setup +6.52 ps, hold +6.01 ps) and --release"
peniche_llr.repairs_signoff,417cc79,peniche_llr,final,10.8,0.0,8.9,,0,7.8,2788.0,"sign-off of the finishing stage of d634ff0 after the partition's: SIGNOFF PASS --record (setup +9.59 ps, hold +8.90 ps) and --release; own checks pass but the listed utilization"
llr_part_final.repairs_signoff,417cc79,llr_part,final,5.7,0.0,4.8,,0,56.4,5460.5,"sign-off of the finishing stage of 9a6170b: SIGNOFF PASS --record (setup +5.39 ps, hold +4.84 ps, utilization 56.424%) and --release"
peniche_llr_final.rebuild_split_trial,4fe8de8,peniche_llr,global_route,-107.1,-8088.6,18.1,,,,,"trial: tree and global route stages (4 threads) on the final top's placement in the build of 417cc79 with capture_index on a clock root of its own 30 ps early and the rebuild gated group 25 ps late; capture_index paths +18.9 ps at SS (-30.8 ps on the global route of 417cc79); port registers within 23.2/-25.6 ps of the all-register mean at SS and 28.5/-21.2 ps at FF (48.5 and 43.2 ps on 417cc79); worst path scan_in[2] into u_part0; flow report and explore script on global-route parasitics"
peniche_llr_final.rebuild_split_trial_final,4fe8de8,peniche_llr,final,10.4,0.0,8.7,,,,,"trial continued (4 threads) from its global route: route, then the finishing stage (first round -11.9 ps on three capture_index paths, path round swapped 5 end registers to SLVT, moved 3 repeaters, routed 7 nets on M6/M7): flow report +10.4 ps SS, hold +8.7 ps FF; signoff run --only slack,clocks,electrical on it (with the final partition of the build of 417cc79): slack PASS (setup +8.9 ps, hold +8.7 ps), electrical PASS, port-register skew 25.8/29.0/31.5 ps at SS/TT/FF against 44.4 ps; the clocks check fails only on its pending row, under which nothing fails; signoff run --only placement,routing,antenna,equiv,structure,power,ir: all pass (antenna N/A); no GDS, so drc and lvs not run"
llr_part.run_67556d4,67556d4,llr_part,final,2.1,0.0,5.0,,0,48.9,4734.8,"make signoff NUM_THREADS=8 of 67556d4 from an empty build/ (stopped at 03:30, resumed at 03:37 on the same build/ by content stamps); sign-off SIGNOFF PASS --record (setup +8.61 ps, hold +4.96 ps, 58.70 mW) twice with the same figures, --release PASS"
peniche_llr.run_67556d4,67556d4,peniche_llr,final,-1.9,-3.5,8.0,,0,7.9,2842.9,"same run: first round -19.5 ps, second -17.4 ps, path round (21 nets to M6/M7, place4921 moved) -1.9 ps on 2 endpoints (u_rs.u_rebuild.q_coef[6] into fifo[243]); sign-off SIGNOFF FAIL on slack alone (setup -1.9 ps, hold +8.0 ps); flat timing SS -1.9 ps, FF hold +5.6 ps"
llr_part_final.run_67556d4,67556d4,llr_part,final,4.5,0.0,6.2,,0,56.2,5441.5,"same run: change orders routed 39,189 signal nets again; sign-off SIGNOFF PASS --record (setup +5.47 ps, hold +6.18 ps, utilization 56.23%)"
peniche_llr_final.run_67556d4,67556d4,peniche_llr,final,-75.8,-5338.2,8.7,,0,7.9,2811.5,"same run: placement -102.1 ps, global route -209.0 ps, first round -196.2 ps, path round (200 paths, 102 nets to M6/M7, 9 repeaters moved) -75.8 ps on 262 endpoints, u_rs.u_rebuild.capture_index into the rebuild FIFO; clock relation as set (capture_index 392.2 ps, FIFO registers 421.8 to 464.5 ps at SS without derates); data path 925 ps at SS, all SLVT, one 99 ps hop (wire7879) down the east channel; sign-off SIGNOFF FAIL on slack alone (setup -75.8 ps, hold +8.7 ps)"
peniche_llr.last_step_trial,b0ab02a,peniche_llr,final,8.3,0.0,8.0,,,,,"trial: the last step of b0ab02a (Vt swaps on the path round's routed extraction) run alone on the routed base top of the run of 67556d4, 4 threads: 41 cells to SLVT, none refused for hold; flow report +8.3 ps SS, hold +8.0 ps FF; no sign-off"
llr_part.run_9bf7672,9bf7672,llr_part,final,2.1,0.0,5.0,,0,48.9,4734.8,"make signoff NUM_THREADS=8 of 9bf7672 from an empty build/ (started 15:08 on 2026-12-29); tree stage as in the run of 67556d4 (same database); sign-off SIGNOFF PASS --record (setup +8.61 ps, hold +4.96 ps, 58.70 mW), --release PASS (29 checks)"
peniche_llr.run_9bf7672,9bf7672,peniche_llr,final,5.2,0.0,9.0,,0,7.9,2834.5,"same run: first round -19.5 ps (rb_ready into the rebuild state), second -11.1 ps, path round -19.9 ps (u_rs.head_first into u_rs.status[5]), last step 21 cells to SLVT +5.2 ps; sign-off SIGNOFF PASS --record (setup +5.15 ps, hold +9.01 ps, 279.23 mW); flat timing SS +5.2 ps, FF hold +5.6 ps"
llr_part_final.run_9bf7672,9bf7672,llr_part,final,4.5,0.0,6.2,,0,56.2,5441.5,"same run: sign-off SIGNOFF PASS --record (setup +5.47 ps, hold +6.18 ps, 59.24 mW), the same figures as the run of 67556d4"
peniche_llr_final.run_9bf7672,9bf7672,peniche_llr,global_route,-907.3,-30454.2,-8.4,0,,7.8,2802.8,"same run, stopped in the detailed route at the end of the working session: placement -74.4 ps (u_rs.u_rebuild.two_dies_q into credits; the rebuild FIFO paths not among the 20 worst), tree stage -2.5 ps after repair, global route -487.5 ps before repair and -907.3 ps after it on u_rs.x_data[34] into u_rs.g_bank[0].u_q_bank.contribution: the net _01305_ (35 um between its pins at the east edge) has guides over 118 x 181 um and 102.6 fF"
peniche_llr.channel_hops_before,6e12842,peniche_llr,global_route,-158.1,-32552.1,-13.2,0,,,,"build of 6e12842 from an empty build/ (2026-12-30), stopped in the top's route: 43 top cells in the P2/P3 channel; first global-route pass has 8 nets straight across u_part3 west to east; before repair -229.8 ps (two_dies_q into credits[1] through wire8163 in the channel and wire8162 in the east channel) (runs/peniche_llr/channel_hops.rst)"
peniche_llr.channel_hops_trial,6e12842,peniche_llr,global_route,-93.4,-5643.1,10.1,0,,,,"trial: the channel blockages of the next commit applied to 6e12842, on the same base partition: no cell between partitions, no net across u_part3 west to east in the first pass; placement -51.1 ps, tree stage +10.9 ps, before repair -103.2 ps (two_dies_q into state[1]), after repair -93.4 ps (scan_in[3] into u_part0)"
peniche_llr.channel_hops_moves,93659e5,peniche_llr,global_route,-157.1,-30369.4,-13.1,0,,,,"trial: base top of 6e12842's build placed again with the hop moves (8 cells with a hop, 20 moves in four rounds, none left), same partition: placement -16.6 ps, tree stage -1.2 ps, before repair -127.2 ps, after repair -157.1 ps on port paths (seq3_data[31] into u_part3, against the tree stage's port reference at 559 ps), worst register to register -31.9 ps (two_dies_q into capture_index) (runs/peniche_llr/channel_hops.rst)"
peniche_llr_final.channel_hops_moves,93659e5,peniche_llr,global_route,-94.3,-7012.5,8.6,0,,,,"trial: final top with the hop moves on the final partition of 6e12842's build: 1 cell moved, no connection across a partition; placement -26.3 ps, tree stage +11.2 ps, before repair -43.6 ps, after repair -94.3 ps on port paths (fb0_valid into u_part0), worst register to register +25.5 ps (u_rs.head_stripe); the run of 9bf7672 read -487.5 and -907.3 ps"
peniche_llr.channel_hops_moves_final,93659e5,peniche_llr,final,10.0,0.0,9.0,,,,,"trial continued from its global route: routed extraction -7.1 ps, first round hold +2.1 ps, second round +9.7 ps, path round with no path under its margins; finished +10.0 ps SS setup, +9.0 ps FF hold, no violation in the flow's report; not signed off"
peniche_llr_final.channel_hops_moves_final,93659e5,peniche_llr,final,5.4,0.0,9.2,,,,,"trial continued from its global route: first step -1.8 ps, first round -18.5 ps, path round 3 nets to M6-M7; finished +5.4 ps SS setup, +9.2 ps FF hold, no violation in the flow's report; the run of 9bf7672 read -781.8 ps after its first round; not signed off"
llr_part.run_a72a62c,a72a62c,llr_part,final,2.1,0.0,5.0,,0,48.9,4734.8,"make signoff NUM_THREADS=8 of a72a62c from an empty build/ (started 18:43 on 2026-12-30); tree stage as in the runs of 67556d4 and 9bf7672 (global route -8.3 ps at SS); sign-off SIGNOFF PASS --record (setup +8.61 ps, hold +4.96 ps, 58.70 mW)"
peniche_llr.run_a72a62c,a72a62c,peniche_llr,route,-11.2,-24.3,-24.9,0,0,,,"same run: placement -33.6 ps, tree stage -4.3 ps, global route -63.2 ps before repair and -127.7 ps after it (port paths), detailed route 0 violations; routed extraction before the change orders -11.2 ps SS setup, -24.9 ps FF hold; the finishing stage stopped with DRT-1231 on u_rs.u_rebuild.fifo[171]/SI in the first round's detailed route (runs/peniche_llr/eco_route.rst)"
peniche_llr.resumed_c7c01bc,c7c01bc,peniche_llr,final,-3.1,-3.1,9.3,,53,8.0,2879.4,"sign-off SIGNOFF PASS --record (setup +2.9 ps, hold +6.4 ps, 279.32 mW, routing and drc pass); the build of a72a62c resumed at c7c01bc (not a clean run): first round -13.6 ps (its route retried once after DRT-1231), second -13.3 ps, path round -8.7 ps, last step 31 cells to SLVT -3.1 ps on u_part2/seq_ready to seq2_ready; 53 router violations left by the first round's route and kept by the later rounds (runs/peniche_llr/eco_route.rst)"
