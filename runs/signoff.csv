name,figure,value
ctu,bench_hits_per_cycle,8
ctu,bench_trigger_latency_max,18
ctu,bench_trigger_latency_min,18
ctu,cell_area_um2,812283
ctu,core_area_um2,5.88139e+06
ctu,die_area_um2,5.98505e+06
ctu,excepted_endpoints,13917
ctu,exceptions,29
ctu,hold_slack_ns,0.009018
ctu,max_delays_ns,10
ctu,period_ns,13.333
ctu,power_mw,120.905
ctu,setup_slack_ns,-0.163404
ctu,synth_cells,42895
ctu,timed_endpoints,65560
ctu,trigger_latency_spread,0
ctu,wire_length_um,6.12941e+06
