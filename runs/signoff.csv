name,figure,value
puu_base,bench_cycles_per_tile,1282
puu_base,bench_steady_end_ns,144044
puu_base,bench_steady_start_ns,75704
puu_base,cell_area_um2,1.85802e+06
puu_base,core_area_um2,4.28854e+06
puu_base,die_area_um2,4.3296e+06
puu_base,excepted_endpoints,14012
puu_base,exceptions,14
puu_base,hold_slack_ns,0.122546
puu_base,max_delays_ns,6.666
puu_base,period_ns,6.666
puu_base,power_mw,116.601
puu_base,setup_slack_ns,0.157479
puu_base,synth_cells,101839
puu_base,timed_endpoints,72206
puu_base,wire_length_um,6.63064e+06
puu_base_eco1,bench_cycles_per_tile,1282
puu_base_eco1,bench_steady_end_ns,144044
puu_base_eco1,bench_steady_start_ns,75704
puu_base_eco1,cell_area_um2,1.90807e+06
puu_base_eco1,core_area_um2,4.28854e+06
puu_base_eco1,die_area_um2,4.3296e+06
puu_base_eco1,excepted_endpoints,14060
puu_base_eco1,exceptions,14
puu_base_eco1,hold_slack_ns,0.096658
puu_base_eco1,max_delays_ns,6.666
puu_base_eco1,period_ns,6.666
puu_base_eco1,power_mw,118.025
puu_base_eco1,setup_slack_ns,0.127457
puu_base_eco1,synth_cells,102456
puu_base_eco1,timed_endpoints,72446
puu_base_eco1,wire_length_um,6.91011e+06
puu_final,bench_cycles_per_tile,1282
puu_final,bench_steady_end_ns,144044
puu_final,bench_steady_start_ns,75704
puu_final,cell_area_um2,2.1242e+06
puu_final,core_area_um2,4.28854e+06
puu_final,die_area_um2,4.3296e+06
puu_final,excepted_endpoints,16061
puu_final,exceptions,14
puu_final,hold_slack_ns,0.127834
puu_final,max_delays_ns,6.666
puu_final,period_ns,6.666
puu_final,power_mw,116.532
puu_final,setup_slack_ns,0.069386
puu_final,synth_cells,112976
puu_final,timed_endpoints,82453
puu_final,wire_length_um,6.86363e+06
puu_final_eco1,bench_cycles_per_tile,1282
puu_final_eco1,bench_steady_end_ns,144044
puu_final_eco1,bench_steady_start_ns,75704
puu_final_eco1,cell_area_um2,2.13885e+06
puu_final_eco1,core_area_um2,4.28854e+06
puu_final_eco1,die_area_um2,4.3296e+06
puu_final_eco1,excepted_endpoints,16109
puu_final_eco1,exceptions,14
puu_final_eco1,hold_slack_ns,0.127831
puu_final_eco1,max_delays_ns,6.666
puu_final_eco1,period_ns,6.666
puu_final_eco1,power_mw,117.814
puu_final_eco1,setup_slack_ns,0.100179
puu_final_eco1,synth_cells,115217
puu_final_eco1,timed_endpoints,82693
puu_final_eco1,wire_length_um,7.10832e+06
puu_final_lp,bench_cycles_per_tile,1282
puu_final_lp,bench_steady_end_ns,144044
puu_final_lp,bench_steady_start_ns,75704
puu_final_lp,cell_area_um2,2.09098e+06
puu_final_lp,core_area_um2,4.28854e+06
puu_final_lp,die_area_um2,4.3296e+06
puu_final_lp,excepted_endpoints,16109
puu_final_lp,exceptions,14
puu_final_lp,hold_slack_ns,0.108637
puu_final_lp,max_delays_ns,6.666
puu_final_lp,period_ns,6.666
puu_final_lp,power_mw,72.0592
puu_final_lp,setup_slack_ns,0.144279
puu_final_lp,synth_cells,105762
puu_final_lp,timed_endpoints,84909
puu_final_lp,wire_length_um,6.68422e+06
puu_final_spare,bench_cycles_per_tile,1282
puu_final_spare,bench_steady_end_ns,144044
puu_final_spare,bench_steady_start_ns,75704
puu_final_spare,cell_area_um2,2.12486e+06
puu_final_spare,core_area_um2,4.28854e+06
puu_final_spare,die_area_um2,4.3296e+06
puu_final_spare,excepted_endpoints,16109
puu_final_spare,exceptions,14
puu_final_spare,hold_slack_ns,0.127776
puu_final_spare,max_delays_ns,6.666
puu_final_spare,period_ns,6.666
puu_final_spare,power_mw,71.6392
puu_final_spare,setup_slack_ns,0.089648
puu_final_spare,synth_cells,105335
puu_final_spare,timed_endpoints,84909
puu_final_spare,wire_length_um,6.76087e+06
