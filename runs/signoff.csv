name,figure,value
iwb,bench_beats_per_kcycle,1000
iwb,bench_cycles,12203
iwb,bench_hit_latency_cycles,7
iwb,cell_area_um2,8842.3
iwb,core_area_um2,74982.7
iwb,die_area_um2,76187.4
iwb,excepted_endpoints,12
iwb,exceptions,10
iwb,hold_slack_ns,0.005034
iwb,max_delays_ns,3.528
iwb,period_ns,1.176
iwb,power_mw,85.7749
iwb,setup_slack_ns,0.039587
iwb,synth_cells,53349
iwb,timed_endpoints,46647
iwb,wire_length_um,708186
