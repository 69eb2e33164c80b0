name,figure,value
nsanje_bie,bench_cycles,3634
nsanje_bie,bench_hit_data_cycles,6
nsanje_bie,bench_lookup_answer_cycles,3
nsanje_bie,bench_victims_per_kcycle,500
nsanje_bie,cell_area_um2,14551.2
nsanje_bie,core_area_um2,27103.4
nsanje_bie,die_area_um2,28575.9
nsanje_bie,die_aspect,1.5047
nsanje_bie,excepted_endpoints,9899
nsanje_bie,exceptions,7
nsanje_bie,hold_slack_ns,-0.0389
nsanje_bie,max_delays_ns,1
nsanje_bie,period_ns,1
nsanje_bie,power_mw,93.9751
nsanje_bie,setup_slack_ns,-0.269638
nsanje_bie,synth_cells,72610
nsanje_bie,timed_endpoints,101328
nsanje_bie,wire_length_um,1.41747e+06
