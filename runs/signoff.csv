name,figure,value
gesso_tcc,bench_latency_cycles,11
gesso_tcc,bench_switch_count,20
gesso_tcc,bench_switch_min_phase_ns,4.545
gesso_tcc,bench_switch_resume_cycles,30
gesso_tcc,bench_throughput_pct,100
gesso_tcc,cell_area_um2,1.28704e+06
gesso_tcc,core_area_um2,6.41529e+06
gesso_tcc,die_area_um2,6.76e+06
gesso_tcc,excepted_endpoints,25145
gesso_tcc,exceptions,26
gesso_tcc,hold_slack_ns,0.098312
gesso_tcc,max_delays_ns,70.59
gesso_tcc,period_ns,9.09
gesso_tcc,power_mw,271.828
gesso_tcc,setup_slack_ns,0.33931
gesso_tcc,synth_cells,75913
gesso_tcc,timed_endpoints,128169
gesso_tcc,wire_length_um,7.17152e+06
