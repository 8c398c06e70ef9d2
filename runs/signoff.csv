name,figure,value
pme,bench_commits,236
pme,bench_cycles,4750
pme,bench_cycles_per_commit,16.11
pme,bench_lookups_per_cycle,4
pme,bench_lost_writes,0
pme,bench_max_lookup_latency,5
pme,bench_window_full_cycles,0
pme,cell_area_um2,19441.1
pme,core_area_um2,36407
pme,die_area_um2,38119.8
pme,excepted_endpoints,16
pme,exceptions,12
pme,hold_slack_ns,0.002722
pme,max_delays_ns,0.45
pme,period_ns,1.25
pme,power_mw,128.279
pme,setup_slack_ns,0.033573
pme,synth_cells,103173
pme,timed_endpoints,99290
pme,wire_length_um,1.32279e+06
