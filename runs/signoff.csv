name,figure,value
llr_part,bench_count_lanes,16
llr_part,bench_retry_cycles,4885
llr_part,cell_area_um2,4659.81
llr_part,core_area_um2,16500.5
llr_part,die_area_um2,17070.7
llr_part,excepted_endpoints,0
llr_part,exceptions,3
llr_part,hold_slack_ns,0.006009
llr_part,period_ns,0.8888
llr_part,power_mw,58.6793
llr_part,setup_slack_ns,0.00652
llr_part,synth_cells,27981
llr_part,timed_endpoints,22568
llr_part,wire_length_um,248208
peniche_llr,bench_count_lanes,16
peniche_llr,bench_retry_cycles,4885
peniche_llr,cell_area_um2,2548.55
peniche_llr,core_area_um2,106966
peniche_llr,die_area_um2,108472
peniche_llr,excepted_endpoints,8
peniche_llr,exceptions,8
peniche_llr,hold_slack_ns,0.008903
peniche_llr,max_delays_ns,0.5
peniche_llr,period_ns,0.8888
peniche_llr,power_mw,278.988
peniche_llr,retry_overhead_cycles,3861
peniche_llr,setup_slack_ns,0.009594
peniche_llr,synth_cells,12528
peniche_llr,timed_endpoints,10134
peniche_llr,wire_length_um,376926
llr_part_final,bench_count_lanes,16
llr_part_final,bench_retry_cycles,4885
llr_part_final,cell_area_um2,5383.04
llr_part_final,core_area_um2,16500.5
llr_part_final,die_area_um2,17070.7
llr_part_final,excepted_endpoints,0
llr_part_final,exceptions,3
llr_part_final,final_utilization_pct,56.4243
llr_part_final,hold_slack_ns,0.004835
llr_part_final,period_ns,0.8888
llr_part_final,power_mw,59.2377
llr_part_final,setup_slack_ns,0.005392
llr_part_final,synth_cells,33541
llr_part_final,timed_endpoints,24236
llr_part_final,wire_length_um,288072
peniche_llr_final,bench_count_lanes,16
peniche_llr_final,bench_retry_cycles,4885
peniche_llr_final,cell_area_um2,2609.27
peniche_llr_final,core_area_um2,106966
peniche_llr_final,die_area_um2,108472
peniche_llr_final,excepted_endpoints,8
peniche_llr_final,exceptions,8
peniche_llr_final,hold_slack_ns,0.007617
peniche_llr_final,max_delays_ns,0.5
peniche_llr_final,period_ns,0.8888
peniche_llr_final,power_mw,281.421
peniche_llr_final,retry_overhead_cycles,3861
peniche_llr_final,setup_slack_ns,0.007503
peniche_llr_final,synth_cells,12611
peniche_llr_final,timed_endpoints,10134
peniche_llr_final,wire_length_um,380889
