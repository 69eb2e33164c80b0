name,figure,value
nsanje_bie,bench_cycles,3634
nsanje_bie,bench_hit_data_cycles,6
nsanje_bie,bench_lookup_answer_cycles,3
nsanje_bie,bench_victims_per_kcycle,500
nsanje_bie,cell_area_um2,13939.2
nsanje_bie,core_area_um2,27103.4
nsanje_bie,die_area_um2,28575.9
nsanje_bie,excepted_endpoints,9804
nsanje_bie,exceptions,7
nsanje_bie,hold_slack_ns,-0.11162
nsanje_bie,max_delays_ns,1
nsanje_bie,period_ns,1
nsanje_bie,power_mw,124.392
nsanje_bie,setup_slack_ns,-0.193203
nsanje_bie,synth_cells,71363
nsanje_bie,timed_endpoints,100620
nsanje_bie,wire_length_um,1.2009e+06
